# ============================================================================
# place_repair.tcl : setup repair of the top on placement parasitics
# ============================================================================

# The stock placement stage buffers only for slew and load. Setup is repaired
# here, before legalization, so that the placed database shows the timing
# that the tree and routing stages start from.
source $::env(MARNE_FLOW_DIR)/flow_constraints.tcl
estimate_parasitics -placement
repair_timing_helper -setup

# Port and repair buffers are added after the grid, and need their supplies
global_connect

# test_mode, and scan_en in the functional mode, are held constant by case
# analysis, so the timer gives their nets no slew and the resizer left them
# unbuffered across the die (15 to 28 ns at the partition pins in T16x).
# Their case analysis is lifted while the design is repaired for slew,
# capacitance and fanout, and then set again as the functional SDC has it.
set held_ports [get_ports {test_mode scan_en}]
unset_case_analysis $held_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $held_ports
