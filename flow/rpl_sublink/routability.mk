# ============================================================================
# routability.mk : settings of the partition's stages after global placement
# ============================================================================

# These are given on make's command line of the stages that read them rather
# than in config.mk, which is an input of synthesis: a change here reruns
# detail placement and what follows it, not synthesis. Detailed route's own
# settings are in route.mk.

# Every cell is padded by one site (0.054 um) on each side in detail
# placement, in the tree's legalisation and in global route's repair. The
# first detailed-route pass of runs D2 and D4, without padding, left 4,044
# end-of-line keep-out and 512 spacing markers on M2 and 522 spacing markers
# on M1, where vias land on the pins of abutting cells.
RPL_SUBLINK_PAD_ARGS = CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1

# Global route's layer adjustments (pre_global_route.tcl), read by global
# route only, since the placer would inflate cells by them
RPL_SUBLINK_GRT_ARGS = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/rpl_sublink/pre_global_route.tcl
