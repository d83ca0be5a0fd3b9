# ============================================================================
# outline.tcl : die, partition and band geometry of the top
# ============================================================================

# Every size is in um and follows from the partition's abstract, so a new
# partition outline moves the whole floorplan. Run with tclsh to print the
# die or core polygon for the flow settings.

namespace eval outline {

  # --------------------------------------------------------------------------
  # Partition outline
  # --------------------------------------------------------------------------

  set lef_file $::env(MARNE_SUBLINK_LEF)
  set handle [open $lef_file]
  set text [read $handle]
  close $handle
  if {![regexp {MACRO\s+rpl_sublink\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> part_width part_height]} {
    error "no rpl_sublink SIZE in $lef_file"
  }

  # --------------------------------------------------------------------------
  # Grids and margins
  # --------------------------------------------------------------------------

  set site        0.054
  set row         0.27

  # The partition's signal pins lie on M3 and M5 tracks (0.036 and 0.048 um,
  # vertical) and M4 tracks (0.048 um, horizontal). Its origin keeps them on
  # the top's tracks only on multiples of 0.432 um across (with the site) and
  # 2.16 um up (with the row). Off them, detailed route's pin access found
  # no access point for cfg_enable on seven partitions in run T17c.
  set track_x     0.432
  set track_y     2.16
  set core_margin 1.08

  set lane_channel  10.0
  set part_channel   8.0
  set ledge_region  40.0
  set west_minimum   4.0
  set east_minimum   4.0

  proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
  }
  proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
  }
  proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
  }

  # --------------------------------------------------------------------------
  # Die
  # --------------------------------------------------------------------------

  # The notch takes 0.4 H, and the ledge column above it holds the channel,
  # a partition and the region for the failover logic.
  set height_ledge [expr {($lane_channel + $part_height + $ledge_region) / 0.6}]

  # The south row, three quarters of W, holds six partitions, five channels,
  # the trunk channel at the notch's west edge and a west margin.
  set part_pitch [snap_up [expr {$part_width + $part_channel}] $track_x]
  set width_row  [expr {($west_minimum + 6 * $part_pitch) / 0.75}]

  # The ledge, a quarter of W, holds two partitions and their channel.
  set width_ledge [expr {4.0 * ($part_pitch + $part_width + $east_minimum)}]

  # W = 1.6 H. H is a whole number of 5.4 um steps, so W, the notch and the
  # ledge all fall on the site, row and partition track grids (0.75 W is
  # then a multiple of 0.432 um and 0.4 H of 2.16 um).
  set height_needed [expr {max($height_ledge, $width_row / 1.6, $width_ledge / 1.6)}]
  set die_height [snap_up $height_needed 5.4]
  set die_width  [expr {1.6 * $die_height}]
  set notch_x    [expr {0.75 * $die_width}]
  set notch_y    [expr {0.4 * $die_height}]

  set die_polygon [list \
    0 0  $notch_x 0  $notch_x $notch_y  $die_width $notch_y \
    $die_width $die_height  0 $die_height]

  set m $core_margin
  set core_polygon [list \
    $m $m  [expr {$notch_x - $m}] $m  [expr {$notch_x - $m}] [expr {$notch_y + $m}] \
    [expr {$die_width - $m}] [expr {$notch_y + $m}] \
    [expr {$die_width - $m}] [expr {$die_height - $m}]  $m [expr {$die_height - $m}]]

  # --------------------------------------------------------------------------
  # Partitions
  # --------------------------------------------------------------------------

  # Sublinks 0 to 5 stand on the south channel, with sublink 5 one channel
  # west of the notch. Sublinks 6 and 7 stand on the ledge's channel.
  set south_y [snap $lane_channel $track_y]
  set ledge_y [expr {$notch_y + $south_y}]
  set last_x  [expr {$notch_x - $part_pitch}]

  for {set index 0} {$index < 8} {incr index} {
    if {$index < 6} {
      set part_x($index) [expr {$last_x - (5 - $index) * $part_pitch}]
      set part_y($index) $south_y
    } else {
      set part_x($index) [expr {$notch_x + ($index - 6) * $part_pitch}]
      set part_y($index) $ledge_y
    }
  }

  set west_margin    $part_x(0)
  set east_margin    [expr {$die_width - $part_x(7) - $part_width}]
  set region_height  [expr {$die_height - $ledge_y - $part_height}]
  set band_bottom    [expr {$south_y + $part_height}]
  set band_height    [expr {$die_height - $band_bottom}]

  # --------------------------------------------------------------------------
  # SRAM band
  # --------------------------------------------------------------------------

  # Replay SRAMs stand in one row above the south partitions. The gap below
  # them holds the relay registers and the westward run of the SRAM nets of
  # the partitions whose SRAM is pushed west, about 525 nets at the busiest
  # cut, for which 24 um of M2, M4 and M6 give about 1,100 tracks. Each SRAM
  # has a zone for its port logic on its pin side. The map SRAMs stand at the
  # top of the band, clear of the switch port buffers along the north edge.
  set sram_gap        24.0
  set sram_zone       16.0
  set sram_east_gap    8.0
  set north_gap        8.0

  # --------------------------------------------------------------------------
  # Power straps
  # --------------------------------------------------------------------------

  # The M7 straps of the grid, VSS then VDD, one pair a pitch from the core
  # edge (pdn.tcl). A macro's own M6 straps run only between its outer M5
  # straps, so a narrow macro must stand under a pair to be joined.
  set strap_pitch  10.8
  set strap_offset  4.0
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  switch [lindex $argv 0] {
    die  {puts [lmap value $outline::die_polygon {format %.3f $value}]}
    core {puts [lmap value $outline::core_polygon {format %.3f $value}]}
    default {
      foreach name {part_width part_height die_width die_height notch_x notch_y
                    west_margin east_margin region_height band_height} {
        puts [format "%-14s %9.3f" $name [set outline::$name]]
      }
    }
  }
}
