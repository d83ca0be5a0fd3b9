# ============================================================================
# timing_report.tcl : slow-corner timing of a stage by clock and unit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(SUBLINK_STAGE)] ? $::env(SUBLINK_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Worst slack by clock
# ----------------------------------------------------------------------------

foreach clock {core_clk lane0_rx_clk lane1_rx_clk tx_clk} {
  set worst [get_property [lindex [find_timing_paths -path_group $clock -path_delay max \
    -scenes slow] 0] slack]
  set failing [find_timing_paths -path_group $clock -path_delay max -scenes slow \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  utl::info FLW 931 [format "%-13s setup WNS %7.1f ps, TNS %9.1f ps, %5d failing endpoints." \
    $clock $worst $total [llength $failing]]
}

set hold  [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]
set worst 0.0
foreach path $hold {
  set worst [expr {min($worst, [get_property $path slack])}]
}
utl::info FLW 932 [format "Hold at the fast corner before the tree: WNS %.1f ps, %d failing endpoints." \
  $worst [llength $hold]]

# Register to register, crossings included, without the ports' budgets
set internal [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_delay max -scenes slow]
utl::info FLW 934 [format "Worst register-to-register setup slack, crossings included: %.1f ps." \
  [get_property [lindex $internal 0] slack]]

# ----------------------------------------------------------------------------
# Failing endpoints by unit
# ----------------------------------------------------------------------------

# The unit is the first level of the pin's name (u_tx_pipe), the partition
# top for its own registers, or port
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^/]+)/.*/} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return port
  }
  return rpl_sublink
}

set units {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path slack]
  set key   "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  if {![dict exists $units $key]} {
    dict set units $key [list 0 0.0]
  }
  lassign [dict get $units $key] count worst
  dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
}

set rows {}
dict for {key value} $units {
  lappend rows [list $key {*}$value]
}
puts [format "%-44s %8s %9s" "start unit -> end unit" endpoints "worst ps"]
foreach row [lsort -real -index 2 $rows] {
  puts [format "%-44s %8d %9.1f" {*}$row]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

foreach clock {core_clk lane0_rx_clk lane1_rx_clk tx_clk} {
  report_checks -path_group $clock -path_delay max -scenes slow -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 -group_path_count 2
}

# ----------------------------------------------------------------------------
# Cells and threshold voltages
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../../scripts/cell_count.tcl
set counts [cell_counts [ord::get_db_block]]
set cells  [dict get $counts cells]
utl::info FLW 933 [format "%d cells without taps and fill, %.1f um2, SLVT %d (%.1f%%)." \
  $cells [dict get $counts area] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]
