# ============================================================================
# shift_hold.tcl : shift-mode hold repair on the built clock tree
# ============================================================================

# The timer holds one SDC, so the tree stage repairs the functional mode
# (post_cts.tcl) and this session then repairs hold in shift mode, where
# scan_clk reaches every register through the clock multiplexers. In that
# mode the crossings between the lane, transmit and core trees are timed
# paths, and in run P5 they missed hold by up to 76.6 ps at SS (worst
# u_lane0_fifo's write request synchronizer into the acknowledge
# synchronizer's first stage), since the functional SDC declares them
# without a hold relation. The session reads the tree stage's database and
# writes it back, so the global route stage starts from the result with the
# functional SDC of the tree stage.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree stage's clock wires (pre_cts.tcl)
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc [file dirname $::env(SUBLINK_SDC)]/rpl_sublink_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "shift_hold.tcl: before repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# The same hold cells as the functional repair (post_cts.tcl). The margin is
# the functional one: the tree, global route and detailed route that follow
# change hold in shift mode as they change it in the functional mode.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set cells_before [llength [get_cells -hierarchical *]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set cells_after [llength [get_cells -hierarchical *]]
puts "shift_hold.tcl: [expr {$cells_after - $cells_before}] cells added"

global_connect
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "shift_hold.tcl: after repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -min -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
