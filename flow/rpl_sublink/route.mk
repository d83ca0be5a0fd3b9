# ============================================================================
# route.mk : settings of the partition's detailed route
# ============================================================================

# Detailed route stops after this many passes (0 is the first), so that a
# route that converges slowly still ends in a database, a GDS and sign-off
# with its markers counted. Each pass took 43 to 77 minutes on 8 threads in
# run D4. A change here reruns detailed route alone.
RPL_SUBLINK_DRT_END_ITER ?= 3
RPL_SUBLINK_DRT_ARGS = DETAILED_ROUTE_END_ITERATION=$(RPL_SUBLINK_DRT_END_ITER)
