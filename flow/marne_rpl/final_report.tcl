# ============================================================================
# final_report.tcl : mesh layer resistance for the final report
# ============================================================================

# The platform gives M8 and M9 no resistance, so drop analysis on the mesh
# stops (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The die is an L, and OpenROAD blocks every layer over the notch with
# obstructions of its own (system reserved). The flow's final report
# deletes all routing obstructions before writing the DEF, and stopped on
# these in T19 (ODB-1111). They are left in place; any other obstruction is
# deleted as before.
if {[info commands ::odb::dbObstruction_destroy_all_kinds] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_all_kinds
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::odb::dbObstruction_destroy_all_kinds $obstruction
  }
}
