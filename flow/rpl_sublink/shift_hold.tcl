# ============================================================================
# shift_hold.tcl : shift-mode hold repair on the built clock tree
# ============================================================================

# The timer holds one SDC, so the tree stage repairs the functional mode
# (post_cts.tcl) and this session then repairs hold in shift mode, where
# scan_clk reaches every register through the clock multiplexers. In that
# mode the crossings between the lane, transmit and core trees are timed
# paths, and in run P5 they missed hold by up to 76.6 ps at SS (worst
# u_lane0_fifo's write request synchronizer into the acknowledge
# synchronizer's first stage), since the functional SDC declares them
# without a hold relation. The session reads the tree stage's database and
# writes it back, so the global route stage starts from the result with the
# functional SDC of the tree stage.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree stage's clock wires (pre_cts.tcl)
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc [file dirname $::env(SUBLINK_SDC)]/rpl_sublink_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "shift_hold.tcl: before repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# The same hold cells as the functional repair (post_cts.tcl). The margin is
# the functional one: the tree, global route and detailed route that follow
# change hold in shift mode as they change it in the functional mode.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set hold_margin $::env(HOLD_SLACK_MARGIN)

# ----------------------------------------------------------------------------
# Elastic buffer data buses
# ----------------------------------------------------------------------------

# In shift mode the core tree clocks an elastic buffer's read registers up
# to about 90 ps after the lane tree clocks its words. Hold repair of single
# bits would spread the bus far beyond its 120 ps, so each bus is laid out
# here first. Every bit is delayed by the same HB1xp67, one row at a time,
# until the worst bit meets the hold margin. Then the early bits are delayed
# by one more at a time until the bus spreads at most 40 ps at slow, which
# leaves the rest of the limit to the routed wires and to the Gray bus
# report's choice of path. The repair below finds these endpoints met. A
# bit's arrival is taken against the edge that samples it, on the path with
# the longest data delay.
proc bus_arrivals {starts pins} {
  set arrivals {}
  foreach pin $pins {
    set longest ""
    foreach path [find_timing_paths -from $starts -to $pin -path_delay max -corner slow \
                    -endpoint_path_count 64 -unique_paths_to_endpoint] {
      set points [get_property $path points]
      set launch [get_property [lindex $points 0] arrival]
      set arrival [get_property [lindex $points end] arrival]
      if {$longest eq "" || $arrival - $launch > [lindex $longest 0]} {
        set longest [list [expr {$arrival - $launch}] [expr {$arrival - [sta::time_sta_ui [$path target_clk_delay]]}]]
      }
    }
    lappend arrivals [lindex $longest 1]
  }
  return $arrivals
}

proc bus_hold_slack {pins} {
  set worst ""
  foreach pin $pins {
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc pad_bit {inst pin} {
  global pad_cell pad_count
  set box [$inst getBBox]
  incr pad_count
  insert_buffer -buffer_cell $pad_cell -load_pins $pin -buffer_name bus_pad_$pad_count -net_name bus_pad_net_$pad_count \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

set block [ord::get_db_block]
set pad_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
set pad_count 0
set buses [dict create]
foreach modinst [$block getModInsts] {
  if {[lindex [split [[$modinst getMaster] getName] $] 0] ne "rpl_elastic_buffer"} {
    continue
  }
  set owner [$modinst getHierarchicalName]
  # The database keeps the bus's brackets escaped
  set prefix "$owner/read_data"
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] == 0 && [string index $name [string length $prefix]] in {\\ \[}
        && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 129} {
    error "shift_hold.tcl: $owner has [llength $registers] read data registers, not 129"
  }
  set pins [lmap inst $registers {get_pins "[$inst getName]/D"}]
  set words {}
  foreach inst [$block getInsts] {
    if {[string first "$owner/g_entry" [$inst getName]] == 0 && [string match *entry_word* [$inst getName]]
        && [[$inst getMaster] isSequential]} {
      lappend words [get_pins "[$inst getName]/CLK"]
    }
  }

  # Hold
  for {set row 1} {$row <= 8} {incr row} {
    set worst [bus_hold_slack $pins]
    puts [format "shift_hold.tcl: %s/read_data worst hold %.1f ps before pad row %d" $owner $worst $row]
    if {$worst >= $hold_margin} {
      break
    }
    foreach inst $registers pin $pins {
      pad_bit $inst $pin
    }
    estimate_parasitics -placement
  }
  if {$worst < $hold_margin} {
    error "shift_hold.tcl: $owner/read_data still below the margin after 8 pad rows"
  }

  # Spread
  set spread_target 40.0
  for {set round 1} {$round <= 8} {incr round} {
    set arrivals [bus_arrivals $words $pins]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set spread [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "shift_hold.tcl: %s/read_data spread %.1f ps at slow before round %d" $owner $spread $round]
    if {$spread <= $spread_target} {
      break
    }
    foreach inst $registers pin $pins arrival $arrivals {
      if {$arrival < $latest - $spread_target} {
        pad_bit $inst $pin
      }
    }
    estimate_parasitics -placement
  }
  if {$spread > $spread_target} {
    error "shift_hold.tcl: $owner/read_data still spreads [format %.1f $spread] ps after 8 rounds"
  }
  dict set buses $owner [list $words $pins]
}
puts "shift_hold.tcl: $pad_count bus pad cells"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Routing and extraction take up to about 24 ps of output hold in shift
# mode, so the outputs are held 20 ps later here than the SDC asks
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set_output_delay {*}$scan -min -20 [all_outputs]
set cells_before [llength [get_cells -hierarchical *]]
repair_timing -hold -hold_margin $hold_margin -verbose
set cells_after [llength [get_cells -hierarchical *]]
puts "shift_hold.tcl: [expr {$cells_after - $cells_before}] cells added"

global_connect
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "shift_hold.tcl: after repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -min -digits 1
dict for {owner bus} $buses {
  set arrivals [bus_arrivals {*}$bus]
  puts [format "shift_hold.tcl: %s/read_data spread %.1f ps at slow after repair" $owner \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}

write_db $::env(RESULTS_DIR)/4_cts.odb
