# ============================================================================
# ir_drop.tcl : static drop of the top grid from its bump sites
# ============================================================================

# The partitions and SRAMs draw their modeled power through their supply
# pins, and the top's own cells take a flat activity until the testbench's
# workload gives its own, so the figure is an estimate.
set activity     [expr {[info exists ::env(MARNE_ACTIVITY)] ? $::env(MARNE_ACTIVITY) : 0.2}]
set partition_mw [expr {[info exists ::env(MARNE_SUBLINK_MW)] ? $::env(MARNE_SUBLINK_MW) : 37.6}]
set macro_mw     {fakeram7_256x256 3.5 fakeram7_256x34 0.8}

foreach file [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
set stage $::env(MARNE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(MARNE_FLOW_DIR)/final_report.tcl
estimate_parasitics -placement

set_power_activity -global -activity $activity
report_power

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rpl_sublink"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}]
  } elseif {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
  }
}

# ----------------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------------

# The sites follow bump_sites.tcl, which also gives sign-off its sources
source $::env(MARNE_FLOW_DIR)/bump_sites.tcl

foreach net_name {VDD VSS} {
  set points [bump::feed_points $block $net_name]

  set vsrc $::env(REPORTS_DIR)/marne_bumps_$net_name.vsrc
  set handle [open $vsrc w]
  foreach point $points {
    puts $handle [format "%.3f, %.3f, 1.6, %s" {*}$point [expr {$net_name eq "VDD" ? 0.7 : 0.0}]]
  }
  close $handle
  utl::info FLW 961 "$net_name: [expr {[llength $points] / [llength $bump::pad_points]}] bumps, [llength $points] feed points."

  analyze_power_grid -net $net_name -vsrc $vsrc \
    -voltage_file $::env(REPORTS_DIR)/marne_ir_$net_name.csv
}
