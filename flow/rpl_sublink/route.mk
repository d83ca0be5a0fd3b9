# ============================================================================
# route.mk : settings of the partition's detailed route
# ============================================================================

# Detailed route stops after this many passes (0 is the first), so that a
# route that converges slowly still ends in a database, a GDS and sign-off
# with its markers counted. Passes took 32 to 50 minutes on 12 threads in
# run P1, which ended its fourth pass with 119 markers. A change here reruns
# detailed route alone.
RPL_SUBLINK_DRT_END_ITER ?= 5
RPL_SUBLINK_DRT_ARGS = DETAILED_ROUTE_END_ITERATION=$(RPL_SUBLINK_DRT_END_ITER)
