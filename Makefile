# ============================================================================
# Makefile : Marne-RPL build, flow and checks
# ============================================================================

.PHONY: all test ci reset_x signoff reports

all: test

# The checks of CI
test ci:
	scripts/ci.sh

reset_x:
	scripts/reset_x.sh

# ----------------------------------------------------------------------------
# Sign-off of both levels from a clean checkout
# ----------------------------------------------------------------------------

# Every level is built to GDS, the partition's views are written for the top,
# and then the command and the project's own reports run. A report that fails
# does not stop the others, and the target fails at the end. The result
# folders are those of flow/flow.mk and flow/top.mk.

signoff:
	$(MAKE) sublink_final
	$(MAKE) sublink_views
	$(MAKE) top_gds
	status=0; \
	signoff run signoff/rpl_sublink.toml -j 8 || status=1; \
	signoff run signoff/marne_rpl.toml -j 8 || status=1; \
	$(MAKE) reports || status=1; \
	exit $$status

reports:
	status=0; \
	scripts/reset_x.sh || status=1; \
	scripts/ack_loop.sh || status=1; \
	$(MAKE) top_bumps_check || status=1; \
	openroad -exit -no_init -threads 2 scripts/gray_bus.tcl || status=1; \
	openroad -exit -no_init -threads 2 scripts/slvt_share.tcl || status=1; \
	CLOCK_ODB=$(RPL_SUBLINK_RESULTS)/6_final.odb CLOCK_SPEF=$(RPL_SUBLINK_RESULTS)/6_final.spef \
	    openroad -exit -no_init -threads 2 scripts/clock_tree.tcl || status=1; \
	CLOCK_TOP_NETLIST=$(TOP_RESULTS)/6_final.v CLOCK_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	CLOCK_PARTITION_NETLIST=$(RPL_SUBLINK_RESULTS)/6_final.v CLOCK_PARTITION_SPEF=$(RPL_SUBLINK_RESULTS)/6_final.spef \
	CLOCK_TOP_ODB=$(TOP_RESULTS)/6_final.odb CLOCK_PARTITION_ODB=$(RPL_SUBLINK_RESULTS)/6_final.odb \
	    openroad -exit -no_init -threads 2 scripts/clock_tree.tcl || status=1; \
	sta -no_splash -exit scripts/flat_timing.tcl || status=1; \
	scripts/scan_shift.sh rpl_sublink || status=1; \
	scripts/scan_shift.sh marne_rpl || status=1; \
	scripts/metal_spacing.sh rpl_sublink || status=1; \
	scripts/metal_spacing.sh marne_rpl || status=1; \
	exit $$status

-include model/model.mk
-include flow/flow.mk
-include flow/top.mk
