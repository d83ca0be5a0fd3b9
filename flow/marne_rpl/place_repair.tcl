# ============================================================================
# place_repair.tcl : setup repair of the top on placement parasitics
# ============================================================================

# The stock placement stage buffers only for slew and load. Setup is repaired
# here, before legalization, so that the placed database shows the timing
# that the tree and routing stages start from.
source $::env(MARNE_FLOW_DIR)/flow_constraints.tcl
estimate_parasitics -placement
repair_timing_helper -setup

# Port and repair buffers are added after the grid, and need their supplies
global_connect

# test_mode, and scan_en in the functional mode, are held constant by case
# analysis, so the timer gives their nets no slew and the resizer left them
# unbuffered across the die (15 to 28 ns at the partition pins in T16x).
# Their case analysis is lifted while the design is repaired for slew,
# capacitance and fanout, and then set again as the functional SDC has it.
set held_ports [get_ports {test_mode scan_en}]
unset_case_analysis $held_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $held_ports

# ----------------------------------------------------------------------------
# Cells left in a channel
# ----------------------------------------------------------------------------

# Repair places its buffers along the wire, some of them inside the hard
# keep-outs of the channels between partitions (macros.tcl), and the
# legalizer then takes each to the nearest free site. In the channel between
# sublinks 6 and 7, which has no rows for 200 um, that was in the band west
# of sublink 6 for five repeaters of sublink 7's scan outputs in the
# scratch placement T26g, 87 um away. In T25 such nets crossed sublink 6,
# where the top has M7 alone, and five of them carried 1,057 of the
# detailed router's markers. Each cell in a channel is moved here to the
# end of its channel nearer the cell that drives it, in the first row
# beyond, so that the stronger stage drives the run down the channel and
# the nets stay in it. The legalizer then places it along that row. A
# keep-out counts as a channel when it is at least four times as tall as it
# is wide; the notch is not one.
source $::env(MARNE_FLOW_DIR)/outline.tcl
set channel_row [ord::microns_to_dbu $outline::row]
set channel_site [ord::microns_to_dbu $outline::site]
set channels {}
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box getDY] >= 4 * [$box getDX]} {
    lappend channels $box
  }
}

proc channel_of {x y channels} {
  foreach box $channels {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $box
    }
  }
  return ""
}

# The centre of the cell or port that drives the inputs of inst, or ""
proc driver_y {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set box [$other getBBox]
        return [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return ""
}

# The cells to move, each with its channel. Repair also puts cells just
# across a channel's edge, over the partition beside it: in T26g the
# repeaters of sublink 7's scan_in[29], scan_in[31] and scan_out[26] stood
# 0.1 to 0.5 um inside sublink 7's outline, and the legalizer took them to
# x = 515 um, west of sublink 6. A cell over a partition within a channel's
# width of the channel counts as in it.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
set in_channel [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set channel [channel_of $x $y $channels]
  if {$channel eq "" && [channel_of $x $y $partitions] ne ""} {
    foreach box $channels {
      if {$x >= [$box xMin] - [$box getDX] && $x < [$box xMax] + [$box getDX] &&
          $y >= [$box yMin] && $y < [$box yMax]} {
        set channel $box
        break
      }
    }
  }
  if {$channel ne ""} {
    dict set in_channel $inst $channel
  }
}

set moves {}
dict for {inst channel} $in_channel {
  set box [$inst getBBox]
  set from_y [driver_y $inst]
  if {$from_y eq ""} {
    set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {abs($from_y - [$channel yMin]) <= abs($from_y - [$channel yMax])} {
    set new_y [expr {[$channel yMin] - $channel_row}]
  } else {
    set new_y [$channel yMax]
  }
  set new_y [expr {round(double($new_y) / $channel_row) * $channel_row}]
  set centre [expr {([$channel xMin] + [$channel xMax]) / 2}]
  set new_x [expr {round(($centre - [[$inst getMaster] getWidth] / 2.0) / $channel_site) * $channel_site}]
  lappend moves [list $inst $new_x $new_y]
}
foreach move $moves {
  lassign $move inst new_x new_y
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
}
utl::info FLW 986 "[llength $moves] cells moved from [llength $channels] channels to the channel ends nearer their drivers."
