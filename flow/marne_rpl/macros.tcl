# ============================================================================
# macros.tcl : partitions and SRAMs of the top
# ============================================================================

source $::env(MARNE_FLOW_DIR)/outline.tcl

# Instances of one master, keyed by the index in their name
proc instances_of {master pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> index]} {
      utl::error FLW 911 "[$inst getName] has no index in its name."
    }
    dict set found $index $inst
  }
  return $found
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [format %.3f $x] [format %.3f $y]]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set partitions [instances_of rpl_sublink {^u_sublink(\d)$}]
if {[dict size $partitions] != 8} {
  utl::error FLW 912 "Expected eight rpl_sublink instances, found [dict size $partitions]."
}

# Unrotated, so that every copy has its lanes to the south and its switch
# and SRAM pins to the north
dict for {index inst} $partitions {
  place_at $inst $outline::part_x($index) $outline::part_y($index) R0
}

# ----------------------------------------------------------------------------
# Channel keep-outs
# ----------------------------------------------------------------------------

# Over a partition the top has M7 alone, which runs north and south. A cell
# in a channel between partitions joins the band or another channel only
# across a partition, where no east-west track exists, so the channels carry
# wires only. The blockages are hard: soft ones let the legalizer drop repair
# buffers of long scan nets into the channels, and the trial route then
# crossed partitions at 8,880 gcells without capacity.
proc keep_out {x0 y0 x1 y1} {
  odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}

set width  $outline::part_width
set height $outline::part_height
set south_top [expr {$outline::south_y + $height}]
set ledge_top [expr {$outline::ledge_y + $height}]

keep_out 0 $outline::south_y $outline::part_x(0) $south_top
for {set index 0} {$index < 5} {incr index} {
  keep_out [expr {$outline::part_x($index) + $width}] $outline::south_y \
    $outline::part_x([expr {$index + 1}]) $south_top
}
keep_out [expr {$outline::part_x(5) + $width}] $outline::south_y $outline::notch_x $south_top
keep_out [expr {$outline::part_x(6) + $width}] $outline::ledge_y $outline::part_x(7) $ledge_top
keep_out [expr {$outline::part_x(7) + $width}] $outline::ledge_y $outline::die_width $ledge_top

# ----------------------------------------------------------------------------
# Replay SRAMs
# ----------------------------------------------------------------------------

set replay [instances_of fakeram7_256x256 {u_replay_ram(\d)}]
if {[dict size $replay] != 8} {
  utl::error FLW 913 "Expected eight replay SRAMs, found [dict size $replay]."
}

set sram_width  [ord::dbu_to_microns [[[dict get $replay 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[dict get $replay 0] getMaster] getHeight]]
# The SRAMs' pins lie on M4, 0.144 um apart. Their origins stand on the
# top's track grids as the partitions' do (outline.tcl), since off the M4
# tracks detailed route of T18 found no path to 12 pins at u_replay_ram1's
# west edge (DRT-0255) and stopped in its first pass.
set sram_pitch  [outline::snap_up [expr {$sram_width + $outline::sram_zone}] $outline::track_x]
set sram_y      [outline::snap_up [expr {$outline::band_bottom + $outline::sram_gap}] $outline::track_y]

if {$sram_y + $sram_height > $outline::die_height - $outline::north_gap} {
  utl::error FLW 914 "The band is too low for the replay SRAM row."
}

# Each SRAM stands just east of its partition's SRAM pins, so that its pins
# face west over them and the port logic between lies straight above them.
# The row is packed from the east end, where SRAMs 6 and 7 take the places
# nearest the ledge, and an SRAM whose eastern neighbour leaves no room
# moves west.
set ram_pins_east 0
foreach mterm [[[dict get $partitions 0] getMaster] getMTerms] {
  if {![string match {ram_*} [$mterm getName]]} {
    continue
  }
  set ram_pins_east [expr {max($ram_pins_east, [[$mterm getBBox] xMax])}]
}
set ram_pins_east [ord::dbu_to_microns $ram_pins_east]

set east_edge [expr {$outline::notch_x - $outline::sram_east_gap}]
set next_x    [expr {$east_edge + $outline::sram_zone}]
for {set index 7} {$index >= 0} {incr index -1} {
  set packed [expr {$next_x - $sram_pitch}]
  if {$index >= 6} {
    set wanted $packed
  } else {
    set wanted [expr {$outline::part_x($index) + $ram_pins_east + 1.0}]
  }
  set sram_x($index) [outline::snap_down [expr {min($wanted, $packed)}] $outline::track_x]
  set next_x $sram_x($index)
}

if {$sram_x(0) - $outline::sram_zone < $outline::core_margin} {
  utl::error FLW 915 "The replay SRAM row does not fit in the band."
}

dict for {index inst} $replay {
  place_at $inst $sram_x($index) $sram_y R0
}

# ----------------------------------------------------------------------------
# Map SRAMs
# ----------------------------------------------------------------------------

set maps [instances_of fakeram7_256x34 {u_map_(tx|rx)}]
if {[dict size $maps] != 2} {
  utl::error FLW 916 "Expected the transmit and receive map SRAMs, found [dict size $maps]."
}
set map_tx [dict get $maps tx]
set map_rx [dict get $maps rx]

set map_width  [ord::dbu_to_microns [[$map_rx getMaster] getWidth]]
set map_height [ord::dbu_to_microns [[$map_rx getMaster] getHeight]]
set map_y [outline::snap_down \
  [expr {$outline::die_height - $outline::core_margin - $outline::north_gap - $map_height}] $outline::track_y]

# A map SRAM is 8.93 um wide, and its own M5 straps (5.4 um apart from
# 1.0 um in) carry M6 straps only from 1.0 to 6.5 um across it. Each map
# therefore stands with an M7 strap pair 3.2 um in from its west edge, so
# that both rails join. Back to back, the second map's straps fell in the
# first one's halo and its VDD was left unconnected.
proc under_strap_pair {x} {
  set first [expr {$outline::core_margin + $outline::strap_offset}]
  set pair  [expr {floor(($x + 3.2 - $first) / $outline::strap_pitch)}]
  return [outline::snap [expr {$first + $pair * $outline::strap_pitch - 3.2}] $outline::site]
}
set map_rx_x [under_strap_pair [expr {$sram_x(6) - $outline::sram_zone - $map_width}]]
set map_tx_x [outline::snap [expr {$map_rx_x - $outline::strap_pitch}] $outline::site]

# The ledge partitions' SRAM nets enter the band at its north-east corner
# and run down to SRAMs 6 and 7, so the map SRAMs stand west of that
# corridor, above SRAM 6's port zone, one strap pitch apart. The receive
# map's pins face east, towards the receive map logic and the ledge, and the
# transmit map's pins face west, to the PSN allocator.
place_at $map_rx $map_rx_x $map_y MY
place_at $map_tx $map_tx_x $map_y R0

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

foreach inst [concat [dict values $partitions] [dict values $replay] $map_tx $map_rx] {
  set box [$inst getBBox]
  utl::info FLW 917 [format "%-22s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
