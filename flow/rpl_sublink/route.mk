# ============================================================================
# route.mk : settings of the partition's detailed route
# ============================================================================

# Detailed route stops after this many passes (0 is the first), so that a
# route that converges slowly still ends in a database, a GDS and sign-off
# with its markers counted. The first passes take 10 to 50 minutes on 12
# threads, and the last, over a few markers, take minutes each. A change
# here reruns detailed route alone.
RPL_SUBLINK_DRT_END_ITER ?= 11
RPL_SUBLINK_DRT_ARGS = DETAILED_ROUTE_END_ITERATION=$(RPL_SUBLINK_DRT_END_ITER)
