# ============================================================================
# global_route.tcl : trial global route, congestion and layout pictures
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/sublink_congestion.rpt \
  -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Congestion by band
# ----------------------------------------------------------------------------

# The GUI's routing heat map gives the usage of every gcell over all layers.
# The north band (last 5 um) carries the switch, SRAM and control pins.
set map $::env(REPORTS_DIR)/sublink_congestion.csv
gui::dump_heatmap Routing $map

set die    [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die yMax]]
set bands  [list north [expr {$height - 5}] $height middle 5 [expr {$height - 5}] south 0 5]

set file [open $map]
gets $file
set cells [split [string trim [read $file]] "\n"]
close $file

foreach {band low high} $bands {
  set count 0
  set total 0.0
  set worst 0.0
  foreach cell $cells {
    lassign [split $cell ,] x0 y0 x1 y1 usage
    if {($y0 + $y1) / 2.0 >= $low && ($y0 + $y1) / 2.0 < $high} {
      incr count
      set total [expr {$total + $usage}]
      set worst [expr {max($worst, $usage)}]
    }
  }
  utl::info FLW 921 [format "Routing usage, %s band: mean %.1f%%, worst gcell %.1f%%." \
    $band [expr {$total / max($count, 1)}] $worst]
}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# One pixel per 0.25 um keeps a picture of the whole partition small
gui::save_display_controls
source [file dirname [info script]]/picture.tcl
show_units

set outline [list 0 0 [ord::dbu_to_microns [$die xMax]] $height]
save_image -resolution 0.25 -area $outline $::env(REPORTS_DIR)/sublink_placement.png
gui::clear_highlights -1

gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -resolution 0.25 -area $outline $::env(REPORTS_DIR)/sublink_congestion.png
