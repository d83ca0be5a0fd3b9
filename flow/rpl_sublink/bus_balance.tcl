# ============================================================================
# bus_balance.tcl : elastic buffer data spread on the routed partition
# ============================================================================

# The tree stage pads the elastic buffers' data buses to a 40 ps spread on
# placement parasitics (shift_hold.tcl), but the routed wires spread them
# again, by up to 135 ps at slow against the 120 ps of the specification.
# bus_measure.tcl finds the pad cells to swap to SLVT on extracted
# parasitics, in a session of its own, and they are swapped here. A swap
# keeps the footprint and the pins, so no wire changes. Only bits later
# than the earliest one are made faster, and none ends earlier than it, so
# the shift-mode hold of the earliest bit still bounds the bus.
set measure [file join [file dirname [info script]] bus_measure.tcl]
exec openroad -exit -no_init -threads $::env(NUM_CORES) $measure >@ stdout 2>@ stderr

set fast_master HB1xp67_ASAP7_75t_SL
unset_dont_use [get_lib_cells */$fast_master]
set list [open $::env(RESULTS_DIR)/6_bus_balance.txt r]
set swapped 0
foreach name [split [string trim [read $list]] "\n"] {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$fast_master] 0]
  incr swapped
}
close $list
utl::info FLW 935 "$swapped bus pad cells swapped to $fast_master."
