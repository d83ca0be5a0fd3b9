# ============================================================================
# stage_report.tcl : timing, clock balance and size of a top stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(MARNE_STAGE)
load_design $stage.odb $stage.sdc
source /opt/signoff/sdc.tcl
source $::env(MARNE_FLOW_DIR)/flow_constraints.tcl

# ----------------------------------------------------------------------------
# Parasitics of the stage
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so the final SPEF serves both
# corners. It is read once for each, since one read leaves the fast corner's
# hold a few ps off.
set spef $::env(RESULTS_DIR)/6_final.spef
if {[string match 6_* $stage] && [file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics extracted
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
utl::info FLW 951 "Stage $stage, parasitics from $parasitics."

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

proc endpoint_slacks {group delay corner} {
  set paths [find_timing_paths -path_group $group -path_delay $delay -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst 0.0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  return [list $worst $total [llength $paths]]
}

set clocks {core_clk tx_clk apb_clk}
for {set lane 0} {$lane < 16} {incr lane} {
  lappend clocks lane${lane}_rx_clk
}
foreach clock $clocks {
  # A path object lasts only until the next search, so its slack is read now
  set worst_path [lindex [find_timing_paths -path_group $clock -path_delay max -scenes slow] 0]
  if {$worst_path eq ""} {
    continue
  }
  set worst_slack [get_property $worst_path slack]
  lassign [endpoint_slacks $clock max slow] worst total count
  lassign [endpoint_slacks $clock min fast] hold_worst hold_total hold_count
  utl::info FLW 952 [format "%-14s setup WNS %8.1f ps  TNS %10.1f ps  %5d failing | hold WNS %6.1f ps  %4d failing" \
    $clock $worst_slack $total $count $hold_worst $hold_count]
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Clock balance across levels
# ----------------------------------------------------------------------------

# A partition's registers are clocked at its pin's arrival plus the clock
# tree path of its slow view. The top's own registers come from the timer.
proc view_tree_path {lib_file pin kind} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  set end   [string first "pin(" $text [expr {$start + 1}]]
  set body  [string range $text $start $end]
  set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
  if {$start < 0 || ![regexp "$kind$pattern" $body -> rise]} {
    return 0.0
  }
  return $rise
}

if {[string index $stage 0] >= 4} {
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {core_clk tx_clk} {
    set early [view_tree_path $::env(MARNE_SUBLINK_SLOW) $clock min]
    set late  [view_tree_path $::env(MARNE_SUBLINK_SLOW) $clock max]
    set inner [expr {($early + $late) / 2.0}]

    set top {}
    if {[dict exists $registers $clock]} {
      dict for {pin corners} [dict get $registers $clock] {
        if {[dict exists $corners slow]} {
          lappend top [expr {[dict get $corners slow] * 1e12}]
        }
      }
    }
    set partition {}
    foreach pin [get_pins u_sublink*/$clock] {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $times $clock slow]} {
        lappend partition [expr {[dict get $times $clock slow] * 1e12 + $inner}]
      }
    }
    set all [concat $top $partition]
    if {![llength $all]} {
      continue
    }
    if {[llength $top]} {
      set top_range [format "%6.1f to %6.1f" [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]]
    } else {
      set top_range "  none          "
    }
    utl::info FLW 953 [format "%-8s slow: top registers %s ps (%d), partition registers %6.1f to %6.1f ps (view %.1f ps), insertion %6.1f ps, skew across levels %6.1f ps" \
      $clock $top_range [llength $top] [tcl::mathfunc::min {*}$partition] [tcl::mathfunc::max {*}$partition] \
      $inner [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram7_* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $times core_clk slow]} {
      utl::info FLW 954 [format "%-40s clk at %6.1f ps (slow)" [$inst getName] \
        [expr {[dict get $times core_clk slow] * 1e12}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded \
  -digits 1
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../../scripts/cell_count.tcl
set counts [cell_counts [ord::get_db_block]]
set cells  [dict get $counts cells]
utl::info FLW 955 [format "%d standard cells without taps and fill, %.1f um2, SLVT %d (%.1f%%)." \
  $cells [dict get $counts area] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]
