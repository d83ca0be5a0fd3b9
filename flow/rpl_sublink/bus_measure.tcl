# ============================================================================
# bus_measure.tcl : pad cells that hold the data bus spread
# ============================================================================

# Run by bus_balance.tcl in a session of its own, because extraction
# rewrites the wires of the database it runs on. The bus is measured on
# extracted parasitics as the Gray bus report measures it, and the pad cells
# of the latest bit are swapped to their SLVT twin, one at a time, until the
# bus spreads at most 100 ps. The swapped cells are written to a list.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set balance_spef $::env(RESULTS_DIR)/6_bus_balance.spef
write_spef $balance_spef
read_spef $balance_spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set spread_target 100.0
set pad_master    HB1xp67_ASAP7_75t_R
set fast_master   HB1xp67_ASAP7_75t_SL
unset_dont_use [get_lib_cells */$fast_master]

# Each bit's arrival against the edge that samples it, with its cells
proc bus_bits {pins} {
  set bits {}
  foreach pin $pins {
    set end [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
    set data    [sta::time_sta_ui [$end data_arrival_time]]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set capture [sta::time_sta_ui [$end target_clk_delay]]
    set cells {}
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell]} {
        lappend cells [get_full_name $cell]
      }
    }
    lappend bits [list [get_full_name $pin] [expr {$arrival - $capture}] [lsort -unique $cells]]
  }
  return [lsort -real -index 1 $bits]
}

set swaps 0
foreach bus {u_lane0_buffer u_lane1_buffer} {
  set pins [get_pins $bus/read_data*/D]
  if {[llength $pins] != 129} {
    utl::error FLW 931 "$bus has [llength $pins] read data pins, not 129."
  }
  set bits [bus_bits $pins]
  set first_spread [expr {[lindex $bits end 1] - [lindex $bits 0 1]}]
  while {[lindex $bits end 1] - [lindex $bits 0 1] > $spread_target} {
    set pad ""
    foreach cell [lindex $bits end 2] {
      if {[get_property [get_property [get_cells $cell] liberty_cell] name] eq $pad_master} {
        set pad $cell
        break
      }
    }
    if {$pad eq ""} {
      utl::warn FLW 932 "$bus: [lindex $bits end 0] has no pad cell left to swap."
      break
    }
    replace_cell [get_cells $pad] [lindex [get_lib_cells */$fast_master] 0]
    incr swaps
    set bits [bus_bits $pins]
  }
  utl::info FLW 933 [format "%s: spread %.1f ps at slow before the swaps, %.1f ps after." $bus \
    $first_spread [expr {[lindex $bits end 1] - [lindex $bits 0 1]}]]
}
file delete $balance_spef
set list [open $::env(RESULTS_DIR)/6_bus_balance.txt w]
foreach cell [get_cells -hierarchical bus_pad_*] {
  if {[get_property [get_property $cell liberty_cell] name] eq $fast_master} {
    puts $list [get_full_name $cell]
  }
}
close $list
utl::info FLW 934 "$swaps bus pad cells swapped to $fast_master."
