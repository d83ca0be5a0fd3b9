# ============================================================================
# eco.tcl : timing repair on the routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The timer holds one SDC, so each mode is repaired in a session of its own.
# The functional session repairs slew, setup and hold on the routed database
# from sign-off's parasitics. The shift session then repairs hold with
# scan_clk on every register, on the functional session's result and with
# parasitics extracted here, since sign-off's belong to the database before.
set mode [expr {[info exists ::env(SUBLINK_ECO_MODE)] ? $::env(SUBLINK_ECO_MODE) : "func"}]
set eco_results [file dirname $::env(RESULTS_DIR)]/eco
set ::clock_tree_built 1

if {$mode in {func route}} {
  load_design 6_final.odb 6_final.sdc
  read_sdc $::env(SUBLINK_SDC)
  source [file dirname [info script]]/flow_constraints.tcl
  set_propagated_clock [all_clocks]

  # Parasitics of sign-off, whose corners are named SS and FF. The route
  # mode changes wires only, so estimates serve its reports.
  if {$mode eq "route"} {
    estimate_parasitics -placement
  } else {
    foreach {corner signoff_corner} {slow SS fast FF} {
      set spef $::env(SUBLINK_ECO_SPEF_DIR)/$signoff_corner.spef
      if {![file exists $spef]} {
        error "eco.tcl: no parasitics for $corner at $spef"
      }
      read_spef -corner $corner $spef
    }
  }
} elseif {$mode eq "shift"} {
  if {![file exists $eco_results/6_1_fill.odb]} {
    error "eco.tcl: the shift session needs the functional session's $eco_results/6_1_fill.odb"
  }
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $eco_results/6_1_fill.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_sdc [file dirname $::env(SUBLINK_SDC)]/rpl_sublink_shift.sdc
  set_propagated_clock [all_clocks]

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_results/shift_before.spef
  read_spef $eco_results/shift_before.spef
} else {
  error "eco.tcl: SUBLINK_ECO_MODE is func, shift or route, not $mode"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Fill comes out first: remove_fillers leaves locked cells in place, and
# with the fill locked no new cell found a site (runs E1 to E5)
remove_fillers

# Placement and connections before the repair
set block [ord::get_db_block]
set before_master [dict create]
set before_pins   [dict create]
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  dict set before_pins [$net getName] [net_pins $net]
}

# Repair
source $::env(FASTROUTE_TCL)
source [file dirname [info script]]/pre_global_route.tcl
global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
# The route mode repairs nothing
if {$mode ne "route"} {
  if {$mode eq "func"} {
    # A register far from its leaf buffer gets a long clock wire and a slow
    # clock edge (P8: u_rx_buffer/head 85 um from clkbuf_leaf_46, 24 ps of
    # wire and 73.6 ps of clock slew at TT against 60 ps). Its clock pin is
    # moved to the nearest leaf buffer of the same tree, whose arrival is
    # printed beside the old one.
    set reach [ord::microns_to_dbu [expr {[info exists ::env(SUBLINK_ECO_CLOCK_REACH)] ? $::env(SUBLINK_ECO_CLOCK_REACH) : 40.0}]]
    set leaves [dict create]
    foreach inst [$block getInsts] {
      if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] - tree]} {
        dict lappend leaves $tree $inst
      }
    }
    proc centre {inst} {
      set box [$inst getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set rehung 0
    foreach inst [$block getInsts] {
      set clock_pin [$inst findITerm CLK]
      # Clock gates stay: their arrival sets that of every register behind them
      if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set net [$clock_pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^clkbuf_leaf_\d+_(.+)$} [[$driver getInst] getName] - tree]} {
        continue
      }
      lassign [centre $inst] x y
      lassign [centre [$driver getInst]] dx dy
      if {abs($x - $dx) + abs($y - $dy) <= $reach} {
        continue
      }
      set best ""
      set best_distance 0
      foreach leaf [dict get $leaves $tree] {
        lassign [centre $leaf] lx ly
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set pin_name "[$inst getName]/CLK"
      set before [get_property [get_pins $pin_name] arrival_max_rise]
      $clock_pin disconnect
      $clock_pin connect [[$best findITerm Y] getNet]
      incr rehung
      puts "eco.tcl: $pin_name moved from [[$driver getInst] getName] ([format %.1f [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]]] um) to [$best getName] ([format %.1f [ord::dbu_to_microns $best_distance]] um), arrival at SS [format %.1f $before] ps before, [format %.1f [get_property [get_pins $pin_name] arrival_max_rise]] ps after"
    }
    puts "eco.tcl: $rehung register clock pins moved to a nearer leaf buffer"

    # test_mode is constant in both modes, so the timer gives its net no slew
    # unless its case analysis is lifted for the slew repair (0.420 ns at the
    # lane 1 clock multiplexer and reset synchronizer in run P2)
    unset_case_analysis [get_ports test_mode]
    repair_design
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -setup_margin 2 -skip_pin_swap
  }
  # The ECO's own hold margin. At the flow's 15 ps, run E14 found 390
  # endpoints below it on P8 and added 356 hold buffers, whose neighbours'
  # nets (14,047) the router could not close in one session. Against
  # sign-off's parasitics P8 had 8 endpoints below 5 ps and none below 0.
  set hold_margin [expr {[info exists ::env(SUBLINK_ECO_HOLD_MARGIN)] ? $::env(SUBLINK_ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
  repair_timing -hold -hold_margin $hold_margin

  # The resizer delays a path only at its endpoint. A hold miss from an input
  # port whose endpoint has no setup room to give (run P2: cfg_sublink_id into
  # u_link_monitor, -8.3 ps at FF with 18.8 ps of setup slack at SS on the
  # endpoint's other paths) is delayed at the port instead, where only the
  # port's own paths pass, one hold buffer at a time. A hold buffer adds about
  # twice at SS what it adds at FF, so a port is delayed only while its setup
  # slack is at least four times its hold miss.
  set hold_cell [lindex [get_lib_cells */HB2xp67_ASAP7_75t_R] 0]
  proc worst_from {port side} {
    set paths [find_timing_paths -path_delay $side -from $port -group_path_count 1]
    if {![llength $paths]} {
      return ""
    }
    return [get_property [lindex $paths 0] slack]
  }
  set port_holds 0
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    for {set added 0} {$added < 4} {incr added} {
      set hold [worst_from $port min]
      if {$hold eq "" || $hold >= 0} {
        break
      }
      set setup [worst_from $port max]
      if {$setup eq "" || $setup < 4 * -$hold} {
        puts "eco.tcl: $name hold [format %.1f $hold] ps left, setup [format %.1f $setup] ps too little to delay it"
        break
      }
      # The buffer goes beside the port's first load, inside the core
      set net [[sta::sta_to_db_port $port] getNet]
      set load_box [[[lindex [$net getITerms] 0] getInst] getBBox]
      incr port_holds
      insert_buffer -buffer_cell $hold_cell -net [get_nets [$net getName]] \
        -buffer_name eco_port_hold_$port_holds -net_name eco_port_hold_net_$port_holds \
        -location [list [ord::dbu_to_microns [$load_box xMin]] [ord::dbu_to_microns [$load_box yMin]]]
      puts "eco.tcl: $name hold [format %.1f $hold] ps, setup [format %.1f $setup] ps: hold buffer [expr {$added + 1}] at the port"
    }
  }
}

# Only new and resized cells move. In placement every cell is padded by one
# site (routability.mk), so neighbours stand at least two sites apart. The
# locked cells keep their places, and the new cells are padded by two sites
# to keep that gap. Run E6, with one site, stopped in detailed route at a
# flip-flop's SE pin that had no access point.
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before_master [$inst getName]]} {
    lappend new_insts [$inst getName]
  }
}
set_placement_padding -global -left 0 -right 0
if {[llength $new_insts]} {
  set_placement_padding -instances [get_cells $new_insts] -left 2 -right 2
}
if {[catch {detailed_placement} message]} {
  puts "eco.tcl: legalization with the new cells padded failed ($message), done again without padding"
  if {[llength $new_insts]} {
    set_placement_padding -instances [get_cells $new_insts] -left 0 -right 0
  }
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved lose their wires
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_master $name] ||
      [dict get $before_master $name] ne [[$inst getMaster] getName]} {
    dict set changed_insts $name 1
  }
}
# Signal nets named in the last detailed route's markers are routed again
# too (run P2 left four markers on M3 between two nets and a VSS rail)
set marker_nets [dict create]
set marker_report [expr {$mode in {func route} ? "$::env(REPORTS_DIR)/5_route_drc.rpt" : "$::env(REPORTS_DIR)/eco_route_drc.rpt"}]
if {![file exists $marker_report]} {
  error "eco.tcl: no detailed route report at $marker_report"
}
set report [open $marker_report]
foreach line [split [read $report] "\n"] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set marker_nets $name 1
    }
  }
}
close $report
puts "eco.tcl: [dict size $marker_nets] signal nets named in [file tail $marker_report]"

# Neighbours of new and resized cells
# Runs E6 and E7 stopped in detailed route at an untouched flip-flop's SE pin
# beside the new cells, which kept its wires and had no access point left
# (DRT-1231). Every cell within a margin of a new or resized cell has its
# signal nets routed again too.
set margin [ord::microns_to_dbu 1.0]
set bin    [ord::microns_to_dbu 5.0]
set bins   [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
set neighbour_insts [dict create]
foreach name [dict keys $changed_insts] {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx,$by"]} {
        continue
      }
      foreach other [dict get $bins "$bx,$by"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 &&
            [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
          dict set neighbour_insts [$other getName] 1
        }
      }
    }
  }
}
puts "eco.tcl: [dict size $neighbour_insts] cells within 1.0 um of a new or resized cell"

proc destroy_wire {net} {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set touched [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]
                     || [dict exists $marker_nets $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $changed_insts $inst_name] || [dict exists $neighbour_insts $inst_name]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    incr rerouted [destroy_wire $net]
  }
}
puts "eco.tcl: [dict size $changed_insts] new or resized cells, $rerouted nets rerouted"

global_route -end_incremental

# A pin that still has no access point stops the route with DRT-1231, whose
# pin the log names but the error does not (run E8). The nets of that pin's
# cell lose their wires, and the route runs again, up to three times.
set route_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set stopped_pins {}
for {set attempt 1} {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]} {incr attempt} {
  puts "eco.tcl: detailed route stopped: $message"
  set handle [open $route_log]
  set log_text [read $handle]
  close $handle
  set pins {}
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log_text] {
    if {$pin ni $stopped_pins} {
      lappend pins $pin
      lappend stopped_pins $pin
    }
  }
  if {$attempt > 3 || ![llength $pins]} {
    error "eco.tcl: detailed route stopped ($message) and no new pin without access point is named in $route_log"
  }
  foreach pin $pins {
    # The database keeps the escaped brackets of the log's name
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco.tcl: no cell for the stopped pin $pin"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        destroy_wire [$iterm getNet]
      }
    }
    puts "eco.tcl: $pin has no access point, the nets of its cell lose their wires"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Written as the fill stage of the ECO variant, so that the flow's own final
# report, extraction and GDS run on it
file mkdir $eco_results
orfs_write_db $eco_results/6_1_fill.odb
# The final report and sign-off read the functional constraints
if {$mode in {func route}} {
  write_sdc $eco_results/6_1_fill.sdc
}
