# ============================================================================
# switch_wires.tcl : switch port buffers and repeaters across the band
# ============================================================================

# Global placement is driven by wire length, and left each switch port
# buffer anywhere on the straight run between its die pin and partition
# pin, so the outside BUFx2 drove most of the 216 um. The buffers are placed
# here instead, before repair, and the run over the replay SRAM row is cut
# in two.
source $::env(MARNE_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]

# On the 216 um run one repeater was faster than two, and BUFx12f in LVT
# faster than BUFx8, BUFx16f or BUFx24
set cell BUFx12f_ASAP7_75t_L

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centred on x, in the row at y (dbu)
proc place_at {inst x y} {
  set site   [ord::microns_to_dbu $outline::site]
  set row    [ord::microns_to_dbu $outline::row]
  set left   [expr {round(($x - [[$inst getMaster] getWidth] / 2.0) / $site) * $site}]
  set bottom [expr {round(double($y) / $row) * $row}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# A new buffer drives the loads of net, which keeps its name
proc add_repeater {net cell name x y} {
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
    -buffer_name $name -location $location]
  place_at [[ord::get_db_block] findInst [get_full_name $buffer]] $x $y
}

# ----------------------------------------------------------------------------
# Rows beside the replay SRAMs
# ----------------------------------------------------------------------------

set replay_top    0
set replay_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set replay_top    [expr {max($replay_top, [[$inst getBBox] yMax])}]
    set replay_bottom [expr {min($replay_bottom, [[$inst getBBox] yMin])}]
  }
}

# Rows stop 2 um short of every macro
set halo    [ord::microns_to_dbu 2.0]
set row     [ord::microns_to_dbu $outline::row]
set above_y [expr {$replay_top + $halo}]
set below_y [expr {$replay_bottom - $halo - $row}]
set north_y [ord::microns_to_dbu [expr {$outline::die_height - $outline::core_margin - $outline::row}]]

# ----------------------------------------------------------------------------
# Switch ports
# ----------------------------------------------------------------------------

# Inputs: port buffer at the die pin, repeater above the SRAM row.
# Outputs: repeater below the SRAM row, port buffer above it. At the die pin
# an output buffer would isolate only the 4 fF load, at the cost of a stage.
# The ledge partitions' pins lie above the SRAM row, so their port buffers
# stand at the die pin without repeaters.
set ports     0
set repeaters 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp {^sw_(tx|rx)\d+_} $name]} {
    continue
  }

  set port_net [$term getNet]
  set buffers  [$port_net getITerms]
  if {[llength $buffers] != 1} {
    utl::error FLW 971 "Switch port $name reaches [llength $buffers] cells, not one port buffer."
  }
  set buffer [[lindex $buffers 0] getInst]
  set inner ""
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $port_net && [$net getSigType] eq "SIGNAL"} {
      set inner $net
    }
  }
  set target ""
  foreach iterm [$inner getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rpl_sublink"} {
      set target $iterm
    }
  }
  if {$target eq "" || [llength [$inner getITerms]] != 2} {
    utl::error FLW 972 "Port buffer [$buffer getName] of $name does not drive one partition pin alone."
  }

  lassign [centre [$term getBBox]] pin_x pin_y
  lassign [centre [$target getBBox]] part_x part_y
  set crosses [expr {$pin_y > $replay_top && $part_y < $replay_bottom}]
  set input   [expr {[$term getIoType] eq "INPUT"}]
  set stem    [regsub -all {\[(\d+)\]} $name {_\1}]

  replace_cell [$buffer getName] $cell
  incr ports
  if {!$crosses} {
    place_at $buffer $pin_x $north_y
  } elseif {$input} {
    place_at $buffer $pin_x $north_y
    add_repeater $inner $cell ${stem}_repeater $pin_x $above_y
    incr repeaters
  } else {
    place_at $buffer $pin_x $above_y
    add_repeater $inner $cell ${stem}_repeater $pin_x $below_y
    incr repeaters
  }
}
utl::info FLW 973 "$ports switch port buffers placed, $repeaters repeaters across the replay SRAM row."

# ----------------------------------------------------------------------------
# Shared test ports
# ----------------------------------------------------------------------------

# One buffer for each partition pin of scan_en, scan_clk and test_mode
source $::env(MARNE_FLOW_DIR)/test_ports.tcl

# ----------------------------------------------------------------------------
# Counter read select
# ----------------------------------------------------------------------------

source $::env(MARNE_FLOW_DIR)/select_tree.tcl
