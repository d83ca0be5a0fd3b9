# ============================================================================
# write_views.tcl : partition abstract and timing view for one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stem   $::env(SUBLINK_VIEW_SOURCE)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "write_views.tcl: one corner a session, CORNERS is '$corner'"
}

# Functional constraints without driving cells
# write_timing_model counts an input's driving cell into every arc, which
# would make the top read the partition's hold about 25 ps too good.
# The false path to scan_out is left out as well, so that the view keeps the
# chains' last flip-flops as the outputs' drivers. Without those arcs the
# top's resizer saw no slew on the scan outputs and left them unbuffered
# (2.76 ns at the top's scan_out[137] in T19).
set source_sdc [open $::env(SUBLINK_SDC) r]
set view_sdc   [open $::env(RESULTS_DIR)/views.sdc w]
set scan_false_paths 0
while {[gets $source_sdc line] >= 0} {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    continue
  }
  if {[regexp {^\s*set_false_path\s+-to\s+\$scan_outputs\s*$} $line]} {
    incr scan_false_paths
    continue
  }
  puts $view_sdc $line
}
close $source_sdc
close $view_sdc
if {$scan_false_paths != 1} {
  error "write_views.tcl: expected one false path to \$scan_outputs in $::env(SUBLINK_SDC), found $scan_false_paths"
}

load_design $stem.odb views.sdc

# Parasitics and clocks of the stage
set stage [string index $stem 0]
if {$stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {[info exists ::env(SUBLINK_WRITE_LEF)] && $::env(SUBLINK_WRITE_LEF) == 1} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
