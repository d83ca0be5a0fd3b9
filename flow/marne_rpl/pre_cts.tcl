# ============================================================================
# pre_cts.tcl : clock wires and SRAM clock pins before the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the trunks run on
# M5 to M7 at about 19. The tree is sized for M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins off the macro tree
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs and partitions on one macro tree and delays it
# to the partitions' own insertion, which would clock the SRAMs about a
# partition tree after their read registers. The SRAM clock pins are taken
# off here and hung on the register tree once it is built (post_cts.tcl).
set ::marne_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 941 "[$inst getName]/clk is not connected."
  }
  lappend ::marne_sram_clocks [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
utl::info FLW 942 "[llength $::marne_sram_clocks] SRAM clock pins taken off the clock net for the tree."

# ----------------------------------------------------------------------------
# Clock gates beside their registers
# ----------------------------------------------------------------------------

# The placer puts a clock gate where its enable logic pulls it, away from
# the registers that its gated net reaches. Each gate is moved to the median
# of its registers' clock pins before the tree, and legalized within the
# placement's reach, so that the gated net stays short. On its own (T17b,
# against T17a) this did not change the range of the top's register
# arrivals, which the tree's two roots set (runs/marne_rpl_trial.rst,
# section 14).
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set moved_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set gated_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set gated_net [$iterm getNet]
    }
  }
  if {$gated_net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} {
    continue
  }
  set box [$inst getBBox]
  $inst setLocation [expr {[median $xs] - ([$box xMax] - [$box xMin]) / 2}] \
                    [expr {[median $ys] - ([$box yMax] - [$box yMin]) / 2}]
  incr moved_gates
}
utl::info FLW 945 "$moved_gates clock gates moved to the median of their registers."

# ----------------------------------------------------------------------------
# Clock gates sized for their branches
# ----------------------------------------------------------------------------

# The RTL's clock gate is an ICGx1 (rtl/rpl_clock_gate.sv), and the platform
# bars every ICG from the resizer. The tree builder hangs each gated branch
# on one root buffer below the gate, a BUFx24 for the 256 registers of a
# replay port's read and relay gates, which the ICGx1 drove at over 0.32 ns
# of slew at SS in T32, and their registers' clock pins held 490 of T32's
# slew pins. A gate whose branch has more than 8 registers is given the
# ICGx4 of the same family, which has the same pins and function; in T33
# this took about 180 ps off the latest sinks at the tree stage.
set gate_cells [dict create ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_R \
                            ICGx1_ASAP7_75t_L ICGx4_ASAP7_75t_L \
                            ICGx1_ASAP7_75t_SL ICGx4_ASAP7_75t_SL]
set db [ord::get_db]
set sized_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $gate_cells $master_name]} {
    continue
  }
  set gated [$inst findITerm GCLK]
  if {[$gated getNet] eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers <= 8} {
    continue
  }
  set stronger [$db findMaster [dict get $gate_cells $master_name]]
  if {$stronger eq "NULL"} {
    utl::error FLW 991 "No master [dict get $gate_cells $master_name] for [$inst getName]."
  }
  if {![$inst swapMaster $stronger]} {
    utl::error FLW 992 "[$inst getName] could not take [$stronger getName]."
  }
  incr sized_gates
}
utl::info FLW 993 "$sized_gates clock gates with more than 8 registers sized to ICGx4."
detailed_placement -max_displacement {110 110}
check_placement
