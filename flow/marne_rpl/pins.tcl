# ============================================================================
# pins.tcl : die pins in line with the partition pins they feed
# ============================================================================

source $::env(MARNE_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Side of a partition pin: north, south or west
proc partition_side {iterm} {
  set inst [$iterm getInst]
  set box  [$inst getBBox]
  set pin  [$iterm getBBox]
  set centre_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set centre_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gaps [dict create \
    north [expr {[$box yMax] - $centre_y}] \
    south [expr {$centre_y - [$box yMin]}] \
    west  [expr {$centre_x - [$box xMin]}] \
    east  [expr {[$box xMax] - $centre_x}]]
  return [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      return [[$shape getTechLayer] getName]
    }
  }
}

# A pin of minimum width, 0.2 um deep, with its centre at x or y on the
# edge. place_pin -force_to_die_boundary would move pins on the notch's
# edges to the die's bounding box, so the depth is set here.
proc place_on_edge {name layer_name edge along} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set depth 0.2
  set half  [expr {$depth / 2}]
  switch $edge {
    south      {set location [list $along $half]}
    notch      {set location [list $along [expr {$outline::notch_y + $half}]]}
    north      {set location [list $along [expr {$outline::die_height - $half}]]}
    west       {set location [list $half $along]}
    notch_west {set location [list [expr {$outline::notch_x - $half}] $along]}
  }
  if {$edge in {west notch_west}} {
    set size [list $depth $width]
  } else {
    set size [list $width $depth]
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# The track of a layer nearest to a coordinate, in um
proc nearest_track {layer_name along vertical} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  if {$vertical} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set dbu   [ord::microns_to_dbu $along]
  return [ord::dbu_to_microns [expr {$first + round(double($dbu - $first) / $pitch) * $pitch}]]
}

# ----------------------------------------------------------------------------
# Clock and reset entries
# ----------------------------------------------------------------------------

# core_clk and its reset at the centre of the north edge, between the
# switch pins of sublinks 3 and 4
set centre [expr {$outline::die_width / 2}]
place_on_edge core_clk   M5 north [nearest_track M5 $centre 1]
place_on_edge core_rst_n M5 north [nearest_track M5 [expr {$centre + 0.48}] 1]

# tx_clk and its reset on the notch's west edge, level with the south
# channel that carries the trunk west under sublinks 5 to 0
set channel_centre [expr {$outline::south_y / 2}]
place_on_edge tx_clk   M4 notch_west [nearest_track M4 $channel_centre 0]
place_on_edge tx_rst_n M4 notch_west [nearest_track M4 [expr {$channel_centre + 0.48}] 0]

set entries {core_clk core_rst_n tx_clk tx_rst_n}

# ----------------------------------------------------------------------------
# Pins in line with a partition
# ----------------------------------------------------------------------------

# Lanes go straight down to the south edge, or to the notch's upper edge for
# the ledge partitions, and switch streams straight up to the north edge.
# The scan ports of sublink 0 line up with its west side. Those of the other
# sublinks go down the channel west of their partition (west_pins below).
set left_over {}
set west_pins [dict create]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND} || $name in $entries} {
    continue
  }

  # Only a port that feeds exactly one partition is lined up with it. A port
  # that reaches several (test_mode, scan_en, scan_clk) stays beside the band,
  # so that its tree runs along the band and down the channels instead of
  # straight across partitions, where the top has no east-west track.
  set net [$term getNet]
  set targets {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "rpl_sublink"} {
        lappend targets $iterm
      }
    }
  }
  set target ""
  if {[llength $targets] == 1} {
    set target [lindex $targets 0]
    regexp {(\d)$} [[$target getInst] getName] -> index
    set side [partition_side $target]
    if {$side eq "west" && $index != 0} {
      set pin [$target getBBox]
      dict lappend west_pins $index [list [expr {([$pin yMin] + [$pin yMax]) / 2}] $name]
      continue
    }
  }
  if {$target eq ""} {
    lappend left_over $name
    continue
  }

  set pin [$target getBBox]
  set layer [pin_layer $target]
  if {$side eq "west"} {
    place_on_edge $name $layer west [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    continue
  }
  set along [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  if {$side eq "north"} {
    place_on_edge $name $layer north $along
  } elseif {$index < 6} {
    place_on_edge $name $layer south $along
  } else {
    place_on_edge $name $layer notch $along
  }
}

# ----------------------------------------------------------------------------
# West-side ports of sublinks 1 to 7
# ----------------------------------------------------------------------------

# In T21 these stood on the die's west edge beside the band, up to 360 um
# from their partition, and scan_out[157] reached its pin at 2.3 ns of slew.
# They now leave through the channel west of their partition, to the edge
# below it: the south edge for sublinks 1 to 5, the notch's west edge for
# sublink 6, whose channel runs down beside the notch, and the notch's upper
# edge for sublink 7. Pins stand 0.5 um apart, in the order of their
# partition pins.
set channel_margin 0.6
dict for {index entries} $west_pins {
  set inst  [$block findInst u_sublink$index]
  set west  [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set names [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
  set count [llength $names]
  if {$index == 6} {
    set top  [expr {$outline::notch_y - 2.0}]
    set step [expr {($top - $outline::south_y - 2.0) / $count}]
    set step [expr {min($step, 0.5)}]
    set position 0
    foreach name [lreverse $names] {
      place_on_edge $name M4 notch_west [nearest_track M4 [expr {$top - $position * $step}] 0]
      incr position
    }
    continue
  }
  set edge  [expr {$index < 6 ? "south" : "notch"}]
  set left  [expr {$west - $outline::part_channel + $channel_margin}]
  set right [expr {$west - $channel_margin}]
  set step  [expr {($right - $left) / max(1, $count - 1)}]
  if {$step < 0.096} {
    utl::error FLW 923 "Sublink $index has $count west-side ports, too many for its channel."
  }
  set position 0
  foreach name $names {
    place_on_edge $name M5 $edge [nearest_track M5 [expr {$left + $position * $step}] 1]
    incr position
  }
}

# ----------------------------------------------------------------------------
# West edge: APB and test
# ----------------------------------------------------------------------------

# The rest stand on the west edge beside the band: APB at the north end,
# next to the register block, then test ports and the other partitions'
# chains in partition order
proc order_key {name} {
  if {[regexp {^(apb_|irq)} $name]} {
    return 0
  }
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit]} {
    return [expr {1 + ($bit < 256 ? $bit / 32 : 8)}]
  }
  return 1
}

set keyed {}
foreach name [lsort -dictionary $left_over] {
  lappend keyed [list [order_key $name] $name]
}
set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

set top    [expr {$outline::die_height - $outline::core_margin - 2.0}]
set bottom [expr {$outline::band_bottom + 2.0}]
set step   [expr {($top - $bottom) / max(1, [llength $ordered])}]
set index  0
foreach name $ordered {
  place_on_edge $name M4 west [nearest_track M4 [expr {$top - ($index + 0.5) * $step}] 0]
  incr index
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 921 "Port [$term getName] has no place in the floorplan."
  }
}
utl::info FLW 922 "[llength $left_over] ports on the west edge beside the band."
