# ============================================================================
# eco.tcl : timing repair on the routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(SUBLINK_SDC)
source [file dirname [info script]]/flow_constraints.tcl
set_propagated_clock [all_clocks]

# Parasitics of sign-off, whose corners are named SS and FF
foreach {corner signoff_corner} {slow SS fast FF} {
  set spef $::env(SUBLINK_ECO_SPEF_DIR)/$signoff_corner.spef
  if {![file exists $spef]} {
    error "eco.tcl: no parasitics for $corner at $spef"
  }
  read_spef -corner $corner $spef
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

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
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -setup -setup_margin 2 -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Only new and resized cells move
detailed_placement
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
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco.tcl: [dict size $changed_insts] new or resized cells, $rerouted nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Written as the fill stage of the ECO variant, so that the flow's own final
# report, extraction and GDS run on it
set eco_results [file dirname $::env(RESULTS_DIR)]/eco
file mkdir $eco_results
orfs_write_db $eco_results/6_1_fill.odb
write_sdc $eco_results/6_1_fill.sdc
