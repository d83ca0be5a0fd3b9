# ============================================================================
# test_ports.tcl : test port buffers and port buffers at die pins
# ============================================================================

# scan_en, scan_clk and test_mode reach all eight partitions at the middle
# of their west edges, 100 um below the band. In T24 repair buffered each
# of these nets for two partitions at once, and the router took the branch
# between the two pins straight across the western partition, where the top
# has only M7: net25464 (scan_en for sublinks 0 and 1) alone was named in
# 281 routing markers, 240 of them inside sublink 0.
#
# Before repair, each partition pin gets a buffer of its own at the mouth of
# the channel that the pin faces, in the first row of the band, so that the
# buffer's single load lies straight down the channel. A pin that faces the
# band itself (sublink 6, beside the replay SRAM row) gets its buffer beside
# it. The buffer's own net is kept from repair. The buffer itself is not,
# since the placement stage's repair inserts buffers ahead of its input (a
# dont_touch input pin stopped it with RSZ-3006); the nets from the port to
# these buffers lie in the band and are repaired as usual.
#
# Sourced at the end of switch_wires.tcl, whose place_at it uses.

set block [ord::get_db_block]
set test_cell BUFx8_ASAP7_75t_R
set test_ports {scan_en scan_clk test_mode}
set gap [ord::microns_to_dbu 12.0]
set first_row [ord::microns_to_dbu [expr {2 * $outline::track_y}]]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rpl_sublink"} {
    lappend partitions $inst
  }
}
set core_west [[$block getCoreArea] xMin]

set placed 0
foreach port $test_ports {
  foreach partition $partitions {
    set iterm [$partition findITerm $port]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 981 "[$partition getName]/$port is not connected."
    }
    set own [$partition getBBox]
    set pin [$iterm getBBox]
    set pin_x [$pin xMin]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$pin_x != [$own xMin]} {
      utl::error FLW 982 "[$partition getName]/$port is not on the partition's west edge."
    }

    # The channel west of the pin: a partition within 12 um beside it, or
    # the core's west edge
    set west_edge ""
    set mouth_y [$own yMax]
    foreach other $partitions {
      set box [$other getBBox]
      if {$other ne $partition && [$box xMax] < $pin_x && [$box xMax] >= $pin_x - $gap &&
          [$box yMin] < $pin_y && [$box yMax] > $pin_y} {
        set west_edge [$box xMax]
        set mouth_y [expr {max($mouth_y, [$box yMax])}]
      }
    }
    if {$west_edge eq "" && $pin_x - $core_west < $gap} {
      set west_edge $core_west
    }
    if {$west_edge ne ""} {
      set x [expr {($west_edge + $pin_x) / 2}]
      set y [expr {$mouth_y + $first_row}]
    } else {
      set x [expr {$pin_x - [ord::microns_to_dbu 4.0]}]
      set y $pin_y
    }

    set name "test_port_[$partition getName]_$port"
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set inserted [insert_buffer -load_pins [get_pins [$partition getName]/$port] \
      -buffer_cell $test_cell -buffer_name $name -net_name ${name}_net -location $location]
    if {$inserted eq ""} {
      utl::error FLW 983 "No buffer was inserted at [$partition getName]/$port."
    }
    set buffer [sta::sta_to_db_inst $inserted]
    place_at $buffer $x $y
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
    incr placed
  }
}
set wanted [expr {[llength $test_ports] * [llength $partitions]}]
if {$placed != $wanted} {
  utl::error FLW 984 "$placed test port buffers placed, $wanted wanted."
}
utl::info FLW 985 "$placed test port buffers placed, one for each partition pin of [join $test_ports {, }]."

# ----------------------------------------------------------------------------
# Scan chain port buffers at their pins
# ----------------------------------------------------------------------------

# The stitch puts the buffer of each of the top's own scan_in and scan_out
# ports beside its chain's first or last flip-flop, so that the run to the
# die pin is the port's own net, which the resizer does not repair (2.3 ns
# of slew at SS on scan_out). Each buffer is taken to its die pin, so that
# the run lies between it and the flip-flop and is repaired with the rest.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^scan_chain[0-9]+_(input|output)$} [$inst getName]]} {
    continue
  }
  set port_net ""
  foreach terminal {A Y} {
    set net [[$inst findITerm $terminal] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      set port_net $net
    }
  }
  if {$port_net eq ""} {
    utl::error FLW 988 "[$inst getName] is not on a die pin's net."
  }
  set pin  [[lindex [$port_net getBTerms] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $gap), [$core xMax] - $gap)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $gap), [$core yMax] - $gap)}]
  place_at $inst $x $y
  incr moved
}
utl::info FLW 989 "$moved scan chain port buffers moved to their die pins."

# ----------------------------------------------------------------------------
# Port buffers at their pins
# ----------------------------------------------------------------------------

# Global placement leaves the flow's port buffers where wire length pulls
# them, up to 230 um from their die pins, with the same unrepaired run
# (580 ps of slew at SS on the partitions' scan_out). Every port buffer
# more than 12 um from its pin is placed beside it, except those of the
# switch ports, which switch_wires.tcl has placed.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[string match sw_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    continue
  }
  set pin  [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $gap), [$core xMax] - $gap)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $gap), [$core yMax] - $gap)}]
  set box [$inst getBBox]
  if {abs([$box xMin] - $x) + abs([$box yMin] - $y) <= $gap} {
    continue
  }
  place_at $inst $x $y
  incr port_buffers
}
utl::info FLW 990 "$port_buffers port buffers moved to their die pins."
