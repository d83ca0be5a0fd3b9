# ============================================================================
# picture.tcl : layout pictures of the partition with its units coloured
# ============================================================================

# Cells only, with the units in the GUI's eight highlight colours: green,
# yellow, cyan, magenta, red, dark green, purple and blue
proc show_units {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set group 0
  foreach unit {u_tx_pipe u_tx_stage u_rx_buffer u_rx_check u_tx_crc u_lane?_fifo u_lane?_buffer u_lane_tx} {
    select -type Inst -name $unit/* -highlight $group
    incr group
  }
  gui::clear_selections
}

# Run alone with openroad -gui -exit (QT_QPA_PLATFORM=offscreen without a
# display), PICTURE_ODB naming the database and PICTURE_PNG the picture.
# One pixel per 0.3 um keeps the picture near 250 x 670 and 400 KB.
if {[info exists ::env(PICTURE_ODB)]} {
  read_db $::env(PICTURE_ODB)
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  show_units
  set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  save_image -resolution 0.3 -area $area $::env(PICTURE_PNG)
}
