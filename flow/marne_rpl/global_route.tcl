# ============================================================================
# global_route.tcl : global route of the top, keeping its overflow
# ============================================================================

# The flow's own stage ends in an incremental route (around power recovery)
# that stops on any overflow, even when the main route was told to keep it,
# and in T18 it stopped there with 15,013 overflows. This first pass routes
# the top with its congestion, so that detailed route, GDS and sign-off can
# count what it leaves. Repair is left out as in the tree stage (top.mk).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 5 -congestion_report_iter_step 5 -verbose -allow_congestion

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
