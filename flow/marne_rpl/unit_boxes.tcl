# ============================================================================
# unit_boxes.tcl : shared units pressed into their boxes after placement
# ============================================================================

# Left free, the replay ports followed the migration bus into the band's
# north strip, 100 um and more from their SRAM and partition pins, and the
# allocator, failover controller and APB counters spread over 300 um of
# that strip. Their worst paths ran inside them. The placer's own fences
# gave every region a negative target density (GPL-0023) and did not
# converge, so each unit is moved here into its box, in the order of its
# global placement, and legalized with the rest.
source $::env(MARNE_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]

# Movable cells whose names match any of the patterns
proc unit_cells {patterns} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc cells_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Each cell keeps its rank among the unit's cells along x and along y, and
# the ranks are spread evenly over the box, so the unit keeps its order and
# fills the box evenly
proc press {name patterns box} {
  set cells [unit_cells $patterns]
  if {![llength $cells]} {
    utl::error FLW 961 "Unit $name has no movable cells."
  }
  set xs {}
  set ys {}
  foreach inst $cells {
    set bbox [$inst getBBox]
    lappend xs [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    lappend ys [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  }
  set count [llength $cells]
  lassign [lmap value $box {ord::microns_to_dbu $value}] box_x0 box_y0 box_x1 box_y1
  foreach axis {x y} low [list $box_x0 $box_y0] high [list $box_x1 $box_y1] {
    set rank 0
    foreach index [lsort -integer -indices [set ${axis}s]] {
      set centre($axis,$index) [expr {$low + ($rank + 0.5) * ($high - $low) / $count}]
      incr rank
    }
  }

  set index 0
  foreach inst $cells {
    set bbox   [$inst getBBox]
    set width  [expr {[$bbox xMax] - [$bbox xMin]}]
    set height [expr {[$bbox yMax] - [$bbox yMin]}]
    set new_x  [expr {min(max(round($centre(x,$index) - $width / 2), $box_x0), $box_x1 - $width)}]
    set new_y  [expr {min(max(round($centre(y,$index) - $height / 2), $box_y0), $box_y1 - $height)}]
    $inst setLocation $new_x $new_y
    incr index
  }

  set sorted_x [lsort -integer $xs]
  set sorted_y [lsort -integer $ys]
  set area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
  set cell_area [cells_area $cells]
  utl::info FLW 962 [format "%-8s %6d cells, %6.1f um2, from %5.1f..%5.1f x %5.1f..%5.1f into %5.1f..%5.1f x %5.1f..%5.1f um (%.0f%% full)." \
    $name $count $cell_area \
    [ord::dbu_to_microns [lindex $sorted_x [expr {$count / 10}]]] \
    [ord::dbu_to_microns [lindex $sorted_x [expr {9 * $count / 10}]]] \
    [ord::dbu_to_microns [lindex $sorted_y [expr {$count / 10}]]] \
    [ord::dbu_to_microns [lindex $sorted_y [expr {9 * $count / 10}]]] \
    [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3] \
    [expr {100.0 * $cell_area / $area}]]
}

proc box_of {inst} {
  set bbox [$inst getBBox]
  return [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {ord::dbu_to_microns $value}]
}

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

# Boxes stop 2 um short of every macro, where the rows stop, and 8 um below
# the north edge, which is left to the switch input buffers. A box sized by
# its cells is about 6.7 times their area. At four times (T21) the shared
# box held 32% cells after routing and still took half of the detailed
# route's markers, on M2 and M3, because its wiring rather than its cells
# filled it.
set halo     2.0
set fill     0.15
set band_top [expr {$outline::die_height - $outline::core_margin - $outline::north_gap}]

set replay_row_top 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x256"} {
    regexp {u_replay_ram(\d)} [$inst getName] -> index
    set sram($index) [box_of $inst]
    set replay_row_top [expr {max($replay_row_top, [lindex $sram($index) 3])}]
  } elseif {$master eq "fakeram7_256x34"} {
    regexp {u_map_(tx|rx)} [$inst getName] -> direction
    set map($direction) [box_of $inst]
  }
}
set band_low [expr {$replay_row_top + $halo}]

# ----------------------------------------------------------------------------
# Replay ports
# ----------------------------------------------------------------------------

# Each port in the zone west of its SRAM, facing the SRAM's pins, with its
# relay register above the partition's SRAM pins
foreach index [lsort -integer [array names sram]] {
  lassign $sram($index) sram_x0 sram_y0 sram_x1 sram_y1
  press replay$index [list u_replay_port$index/*] \
    [list [expr {$sram_x0 - $outline::sram_zone + $halo}] $sram_y0 [expr {$sram_x0 - $halo}] $sram_y1]
}

# ----------------------------------------------------------------------------
# PSN allocator and failover
# ----------------------------------------------------------------------------

# The allocator and the failover controller exchange the 256 tags, and the
# controller gathers the migration bus from every replay port. They stand
# together above the replay row, west of the transmit map, whose pins face
# them. The region above the ledge cannot hold them: their cells would fill
# half of its rows, through which the ledge's SRAM nets run.
set shared_units {u_psn_alloc/* u_failover/*}
set shared_east  [expr {[lindex $map(tx) 0] - $halo}]
set shared_west  [expr {$shared_east - [cells_area [unit_cells $shared_units]] / $fill / ($band_top - $band_low)}]
press shared $shared_units [list $shared_west $band_low $shared_east $band_top]

# ----------------------------------------------------------------------------
# Receive map
# ----------------------------------------------------------------------------

# East of the receive map SRAM, whose pins face it and the ledge
set map_units {u_rx_map/*}
set map_west  [expr {[lindex $map(rx) 2] + $halo}]
set map_east  [expr {$map_west + [cells_area [unit_cells $map_units]] / $fill / ($band_top - $band_low)}]
press map $map_units [list $map_west $band_low $map_east $band_top]

# ----------------------------------------------------------------------------
# APB registers
# ----------------------------------------------------------------------------

# In the band's north-west corner beside the APB pins, as wide as the
# column of sublink 0
set apb_units {u_apb_regs/*}
set apb_east  [expr {$outline::part_x(0) + $outline::part_width}]
set apb_low   [expr {$band_top - [cells_area [unit_cells $apb_units]] / $fill / ($apb_east - $outline::core_margin)}]
press apb $apb_units [list $outline::core_margin $apb_low $apb_east $band_top]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The top's chains are stitched by location, so after the units have moved
source $::env(MARNE_ROOT)/flow/rpl_sublink/scan_stitch.tcl
