# ============================================================================
# clock_balance.tcl : delay the early branches of the built clock trees
# ============================================================================

# The tree builder balances the clock gates' branches and the partitions
# against the free registers only coarsely. In T23 the top's core_clk
# registers were clocked from 1,225 to 1,618 ps and the partitions' pins
# from 1,017 to 1,248 ps, so setup and hold across the levels missed by
# hundreds of ps. Each branch that ends early is delayed here at its root,
# as high in the tree as its whole branch allows, until every sink of the
# clock ends within the tolerance below the latest one. A partition's
# registers count at its pin's arrival plus the mean clock tree path of its
# slow view.
#
# Needs: propagated clocks and parasitics; MARNE_SUBLINK_SLOW.

namespace eval clock_balance {
  variable block [ord::get_db_block]

  # Delay cells and their delays at SS (ps) with the load of another chain
  # cell, and a buffer at the end of each chain to restore the slew
  variable cells [dict create \
    slew   [list [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]   40.0] \
    coarse [list [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0] 58.0] \
    fine   [list [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0] 23.0]]
  variable tolerance 20.0
  variable serial    0

  # The platform bars the hold cells with every weak cell
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

  # Cells for a wanted delay, rounded down, so that a later round tops the
  # branch up rather than a branch ending late
  proc chain_for {extra restore} {
    variable cells
    set chain {}
    foreach kind {slew coarse fine} {
      lassign [dict get $cells $kind] cell delay
      if {$kind eq "slew"} {
        if {$restore} {
          lappend chain $cell
          set extra [expr {$extra - $delay}]
        }
        continue
      }
      while {$extra >= ($kind eq "fine" ? 0.8 : 1.0) * $delay} {
        lappend chain $cell
        set extra [expr {$extra - $delay}]
      }
    }
    return $chain
  }

  proc view_tree_path {lib_file pin} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    set end   [string first "pin(" $text [expr {$start + 1}]]
    set body  [string range $text $start $end]
    set values {}
    foreach kind {min max} {
      set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
      if {$start >= 0 && [regexp "$kind$pattern" $body -> rise]} {
        lappend values $rise
      }
    }
    if {![llength $values]} {
      return 0.0
    }
    return [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
  }

  proc arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      return ""
    }
    return $value
  }

  # A clock network node is an instance that passes the clock on (buffer,
  # inverter, clock gate, multiplexer gate). A sink is a register's or a
  # macro's clock pin.
  proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 0
    }
    return [expr {([$master isBlock] || [$master isSequential]) &&
                  [regexp {^(CLK|clk|core_clk|tx_clk)$} [[$iterm getMTerm] getName]]}]
  }

  proc is_node {iterm} {
    set inst [$iterm getInst]
    return [expr {[regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]] ||
                  [string match *clock_mux* [$inst getName]]}]
  }

  # Latest sink arrival below each node, and the tree's edges
  proc walk {net clock inner} {
    variable latest
    variable children
    variable visited
    set worst ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[is_sink $iterm]} {
        set time [arrival $iterm]
        if {$time eq ""} {
          continue
        }
        if {[[$inst getMaster] getName] eq "rpl_sublink"} {
          set time [expr {$time + $inner}]
        }
        set latest($iterm) $time
        lappend children($net) $iterm
      } elseif {[is_node $iterm]} {
        if {[info exists visited($name)]} {
          continue
        }
        set visited($name) 1
        set below ""
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set value [walk [$output getNet] $clock $inner]
            if {$value ne "" && ($below eq "" || $value > $below)} {
              set below $value
            }
          }
        }
        if {$below eq ""} {
          continue
        }
        set latest($iterm) $below
        lappend children($net) $iterm
        set time $below
      } else {
        continue
      }
      if {$worst eq "" || $time > $worst} {
        set worst $time
      }
    }
    return $worst
  }

  # Delay wanted at each node's input: the room below it less the room
  # already used above it
  proc plan {net room_above target} {
    variable latest
    variable children
    variable tolerance
    set points {}
    if {![info exists children($net)]} {
      return $points
    }
    foreach iterm $children($net) {
      set room  [expr {$target - $latest($iterm)}]
      set extra [expr {$room - $room_above}]
      set used  $room_above
      if {$extra >= $tolerance} {
        lappend points [list $iterm $extra]
        set used $room
      }
      if {![is_sink $iterm]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend points {*}[plan [$output getNet] $used $target]
          }
        }
      }
    }
    return $points
  }

  proc insert_ahead {iterm cell} {
    variable serial
    set inst [$iterm getInst]
    set box  [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    incr serial
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
      -buffer_name clock_balance_$serial -net_name clock_balance_net_$serial]
    return [sta::sta_to_db_inst $buffer]
  }

  # Chains of delay cells ahead of each planned node, in rounds that time
  # the tree again, since a chain's delay depends on its load
  proc balance {clock rounds} {
    variable block
    variable latest
    variable children
    variable visited
    variable tolerance
    set inner [view_tree_path $::env(MARNE_SUBLINK_SLOW) $clock]
    set root  [[$block findBTerm $clock] getNet]
    set added 0
    set target ""
    for {set round 1} {$round <= $rounds} {incr round} {
      array unset latest
      array unset children
      array unset visited
      set latest_now [walk $root $clock $inner]
      if {$target eq ""} {
        set target $latest_now
      }
      set points [plan $root 0.0 $target]
      set earliest $target
      foreach {iterm time} [array get latest] {
        if {[is_sink $iterm]} {
          set earliest [expr {min($earliest, $time)}]
        }
      }
      utl::info FLW 961 [format "%s round %d: sinks end %.1f to %.1f ps, %d branches to delay." \
        $clock $round $earliest $latest_now [llength $points]]
      if {![llength $points]} {
        break
      }
      foreach point $points {
        lassign $point iterm extra
        set restore [expr {![string match *clock_balance_* [[$iterm getInst] getName]]}]
        foreach cell [chain_for $extra $restore] {
          set inst  [insert_ahead $iterm $cell]
          set iterm [$inst findITerm A]
          incr added
        }
      }

      # A chain's cells start on one spot, and T24's first try timed them
      # there: legalizing them afterwards moved the top's registers to 1,467
      # to 1,750 ps against 1,422 to 1,498 ps before. Each round is timed
      # on legal places instead.
      detailed_placement -max_displacement {110 110}
      estimate_parasitics -placement
    }
    array unset latest
    array unset children
    array unset visited
    set latest_now [walk $root $clock $inner]
    set earliest $latest_now
    foreach {iterm time} [array get latest] {
      if {[is_sink $iterm]} {
        set earliest [expr {min($earliest, $time)}]
      }
    }
    utl::info FLW 962 [format "%s: %d cells added ahead of early branches, sinks end %.1f to %.1f ps." \
      $clock $added $earliest $latest_now]
    return $added
  }
}
