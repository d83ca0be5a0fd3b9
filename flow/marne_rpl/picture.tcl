# ============================================================================
# picture.tcl : layout picture of a placed top with its units coloured
# ============================================================================

# Cells only, with the units in the GUI's highlight colours: green, yellow,
# cyan, magenta, red, dark green and purple
proc show_units {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set group 0
  foreach unit {u_psn_alloc u_failover u_rx_map u_apb_regs u_replay_port? u_map_tx u_map_rx} {
    select -type Inst -name $unit/* -highlight $group
    incr group
  }
  gui::clear_selections
}

# Run alone with openroad -gui -exit (QT_QPA_PLATFORM=offscreen without a
# display), PICTURE_ODB naming the database and PICTURE_PNG the picture.
# One pixel per 0.75 um keeps a picture of the whole die under 300 KB.
if {[info exists ::env(PICTURE_ODB)]} {
  read_db $::env(PICTURE_ODB)
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  show_units
  set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  save_image -resolution 0.75 -area $area $::env(PICTURE_PNG)
}
