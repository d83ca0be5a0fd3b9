# ============================================================================
# trial_route.tcl : trial global route, timing and pictures of the top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(MARNE_FLOW_DIR)/flow_constraints.tcl
source $::env(MARNE_FLOW_DIR)/outline.tcl

set reports $::env(REPORTS_DIR)

# Setup at the slow corner and hold at the fast one, by clock group
proc report_trial {stem} {
  set reports $::env(REPORTS_DIR)
  report_checks -path_delay max -scenes slow -format slack_only > $reports/${stem}_setup.rpt
  report_checks -path_delay min -scenes fast -format slack_only > $reports/${stem}_hold.rpt
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
    -format end >> $reports/${stem}_setup.rpt
  report_checks -path_delay max -scenes slow -group_path_count 3 \
    -fields {slew capacitance fanout} >> $reports/${stem}_setup.rpt
  foreach kind {setup hold} {
    puts [exec head -40 $reports/${stem}_$kind.rpt]
  }
}

# ----------------------------------------------------------------------------
# Timing at placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_trial 3_trial_place

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)

# The route may end with overflow, so that the map shows where it lies. Ten
# rounds of rip-up are enough to tell a local hot spot from a floorplan fault.
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/3_trial_congestion.rpt

estimate_parasitics -global_routing
report_trial 3_trial_grt

# ----------------------------------------------------------------------------
# Congestion by region
# ----------------------------------------------------------------------------

# The routing heat map gives the usage of every gcell over all layers
set map $reports/3_trial_congestion.csv
gui::dump_heatmap Routing $map

set ledge_top [expr {$outline::ledge_y + $outline::part_height}]
set regions [list \
  ledge     $outline::notch_x $ledge_top $outline::die_width $outline::die_height \
  band      0 $outline::band_bottom $outline::notch_x $outline::die_height \
  channel   0 0 $outline::notch_x $outline::south_y \
  die       0 0 $outline::die_width $outline::die_height]

set handle [open $map]
gets $handle
set gcells [split [string trim [read $handle]] "\n"]
close $handle

foreach {name low_x low_y high_x high_y} $regions {
  set count 0
  set total 0.0
  set worst 0.0
  set over  0
  foreach gcell $gcells {
    lassign [split $gcell ,] x0 y0 x1 y1 usage
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$x < $low_x || $x >= $high_x || $y < $low_y || $y >= $high_y} {
      continue
    }
    incr count
    set total [expr {$total + $usage}]
    set worst [expr {max($worst, $usage)}]
    if {$usage > 100.0} {
      incr over
    }
  }
  utl::info FLW 931 [format "Routing usage, %-7s %6d gcells, mean %5.1f%%, worst %5.1f%%, %d over 100%%." \
    $name $count [expr {$total / max($count, 1)}] $worst $over]
}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# One pixel per 0.75 um keeps a picture of the whole die under 300 KB
source $::env(MARNE_FLOW_DIR)/picture.tcl
gui::save_display_controls
show_units

set area [list 0 0 $outline::die_width $outline::die_height]
save_image -resolution 0.75 -area $area $reports/3_trial_placement.png
gui::clear_highlights -1

gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -resolution 0.75 -area $area $reports/3_trial_congestion.png
gui::restore_display_controls

orfs_write_db $::env(RESULTS_DIR)/3_trial_grt.odb
