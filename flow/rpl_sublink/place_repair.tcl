# ============================================================================
# place_repair.tcl : setup repair on placement parasitics
# ============================================================================

# The stock placement stage only buffers for slew and load. Setup is repaired
# here, before legalization, so that the placed database shows the timing
# that the tree and routing stages start from.
estimate_parasitics -placement
repair_timing_helper -setup

# test_mode is held constant by case analysis, so the timer gives its net no
# slew and the resizer left it unbuffered: in run P2 it reached the lane 1
# clock multiplexer and reset synchronizer at 0.420 ns. Its case analysis is
# lifted while the design is repaired for slew, capacitance and fanout, and
# then set again as the functional SDC has it.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports test_mode]

# Repair buffers need their supplies
global_connect
