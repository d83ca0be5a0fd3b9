# ============================================================================
# pre_global_route.tcl : layer adjustments of global route
# ============================================================================

# The partition is 200.88 um tall and 76.464 um wide, with lanes on its south
# edge and the switch on its north edge, so most wire runs north and south,
# and only M3 and M5 run that way below M6. With the platform's flat 0.25,
# global route of run G2 loaded M3 to 62% and M2, which also gives pin
# access, to 47%, against M5 at 36% and M4 at 22%, and the first detailed
# pass left most of its markers on M2 and M3. Adjustments of 0.50 on M2 and
# 0.40 on M3 moved 92,000 um of demand from them to M4 and M5 in experiment
# E2 and cut the first pass's markers by 13% (experiment E3).
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M6 0.15
