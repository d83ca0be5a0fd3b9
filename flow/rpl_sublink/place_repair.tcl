# ============================================================================
# place_repair.tcl : setup repair on placement parasitics
# ============================================================================

# The stock placement stage only buffers for slew and load. Setup is repaired
# here, before legalization, so that the placed database shows the timing
# that the tree and routing stages start from.
estimate_parasitics -placement
repair_timing_helper -setup

# test_mode is held constant by case analysis, so the timer gives its net no
# slew and the resizer left it unbuffered: in run P2 it reached the lane 1
# clock multiplexer and reset synchronizer at 0.420 ns. Its case analysis is
# lifted while the design is repaired for slew, capacitance and fanout, and
# then set again as the functional SDC has it.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en reaches every scan flip-flop and clock gate. The functional mode
# holds it, so the resizer buffers it for load and slew alone, in chains of
# up to 19 BUFx5 and 2.4 ns from the port to the last SE pin. That meets the
# partition's own shift budget, but the port's scan_en crosses the top
# first, and flat timing of the port then misses shift setup at these pins.
# The buffers behind the port buffer are replaced by a tree of three levels
# over tiles of the outline.
proc scan_enable_fanout {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|HB)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend buffers $inst
      lassign [scan_enable_fanout [$output getNet]] more_loads more_buffers
      lappend loads {*}$more_loads
      lappend buffers {*}$more_buffers
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]
}

proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

# Loads of iterms grouped by tile, keyed by row and column
proc tiles_of {iterms columns rows} {
  set core [[ord::get_db_block] getCoreArea]
  set width  [expr {double([$core dx]) / $columns}]
  set height [expr {double([$core dy]) / $rows}]
  set tiles [dict create]
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]}]
    set column [expr {max(0, min($columns - 1, int($x / $width)))}]
    set row    [expr {max(0, min($rows - 1, int($y / $height)))}]
    dict lappend tiles [list $row $column] $iterm
  }
  return $tiles
}

# One buffer for each tile, driving its loads; returns the buffers' inputs
proc buffer_tiles {tiles level cell} {
  set inputs {}
  set count 0
  dict for {tile iterms} $tiles {
    incr count
    set name scan_enable_${level}_$count
    set buffer [insert_buffer -load_pins [sta_pins $iterms] -buffer_cell $cell \
      -location [centroid $iterms] -buffer_name $name -net_name ${name}_net]
    lappend inputs [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]
  }
  return $inputs
}

set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] != 1} {
  utl::error FLW 971 "scan_en drives [llength $port_loads] pins, not one port buffer."
}
set port_buffer [[lindex $port_loads 0] getInst]
set root_net [[$port_buffer findITerm Y] getNet]

# Every load on the port buffer's net, its old buffers removed. An empty or
# unmatched list would make remove_buffers take every buffer of the design.
lassign [scan_enable_fanout $root_net] loads old_buffers
set names {}
foreach inst $old_buffers {
  lappend names [$inst getName]
}
set old_cells [get_cells -quiet $names]
if {[llength $names] == 0 || [llength $old_cells] != [llength $names]} {
  utl::error FLW 972 "scan_en: [llength $old_cells] of [llength $names] buffers found."
}
remove_buffers {*}$names
set root_net [[$port_buffer findITerm Y] getNet]
set left [llength [$root_net getITerms]]
if {$left != [llength $loads] + 1} {
  utl::error FLW 973 "scan_en: $left pins on the root net after removing the buffers, expected [expr {[llength $loads] + 1}]."
}

# Leaves over tiles of about 12 x 4 um, branches over bands of two tile
# rows, trunks over fifths of the height
set leaves   [buffer_tiles [tiles_of $loads 6 50] leaf BUFx6f_ASAP7_75t_L]
set branches [buffer_tiles [tiles_of $leaves 1 25] branch BUFx12f_ASAP7_75t_L]
set trunks   [buffer_tiles [tiles_of $branches 1 5] trunk BUFx16f_ASAP7_75t_L]
utl::info FLW 974 "scan_en: [llength $loads] loads, [llength $old_buffers] buffers removed, [llength $leaves] leaf, [llength $branches] branch and [llength $trunks] trunk buffers added."

# Repair buffers need their supplies
global_connect
