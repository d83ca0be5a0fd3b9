# ============================================================================
# picture.tcl : layout picture of a placed top with its units coloured
# ============================================================================

# Run with openroad -gui -exit (QT_QPA_PLATFORM=offscreen without a display).
# PICTURE_ODB names the database and PICTURE_PNG the picture.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Units in the GUI's highlight colours: green, yellow, cyan, magenta, red,
# dark green and purple
set group 0
foreach unit {u_psn_alloc u_failover u_rx_map u_apb_regs u_replay_port? u_map_tx u_map_rx} {
  select -type Inst -name $unit/* -highlight $group
  incr group
}
gui::clear_selections

set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -resolution 0.75 -area $area $::env(PICTURE_PNG)
