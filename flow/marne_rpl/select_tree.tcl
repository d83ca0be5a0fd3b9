# ============================================================================
# select_tree.tcl : fan-out tree of the counter read select
# ============================================================================

# The counter read select drives the read multiplexer of all 48 counters,
# about 1,200 pins on bit 0 across the APB box. Left to the slew repair,
# each net becomes one chain of buffers along its Steiner tree, about 300 ps
# deep. Each net is split here instead, by halving its loads across the
# longer side of their box until a group holds at most 16, with one buffer
# at the centre of each group, and again over those buffers. The slew
# repair then sees short local nets.
set group_size 16
set tree_cell  BUFx4f_ASAP7_75t_L
set tree_count 0

proc pin_centre {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of at most size pins, each {pins x y} with the centre in dbu
proc split_pins {pins size} {
  set points {}
  foreach pin $pins {
    lappend points [list $pin {*}[pin_centre $pin]]
  }
  set groups {}
  set pending [list $points]
  while {[llength $pending]} {
    set points  [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    if {[llength $points] <= $size} {
      set count [llength $points]
      set x [expr {[tcl::mathop::+ {*}$xs] / $count}]
      set y [expr {[tcl::mathop::+ {*}$ys] / $count}]
      lappend groups [list [lmap point $points {lindex $point 0}] $x $y]
      continue
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half   [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Select nets
# ----------------------------------------------------------------------------

# The select registers' own nets and those of the inverters they drive
set select_nets {}
foreach register [get_cells -hierarchical *select_index*] {
  if {![string match u_apb_regs/select_index* [get_full_name $register]]} {
    continue
  }
  foreach output [get_pins -of_objects $register -filter "direction==output"] {
    set net [get_nets -of_objects $output]
    lappend select_nets $net
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[string match INV* [get_property [get_property $cell liberty_cell] name]]} {
        lappend select_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

foreach net $select_nets {
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set net_name [get_full_name $net]
  while {[llength $loads] > $group_size} {
    set buffers {}
    foreach group [split_pins $loads $group_size] {
      lassign $group pins x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set buffer [insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell $tree_cell \
        -buffer_name select_tree$tree_count -location $location]
      incr tree_count
      lappend buffers [get_pins -of_objects $buffer -filter "direction==input"]
    }
    set loads $buffers
  }
}
utl::info FLW 987 "$tree_count buffers in the fan-out trees of [llength $select_nets] counter read select nets."
