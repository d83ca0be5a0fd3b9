# ============================================================================
# cell_count.tcl : standard cells, area and threshold voltages
# ============================================================================

# Taps, end caps, fillers and decaps are physical only and are not counted.
# Macros (SRAMs and partitions) are counted apart, by master.
proc cell_counts {block} {
  set counts [dict create cells 0 area 0.0 L 0 R 0 SL 0 other 0 macros {}]
  set macros [dict create]
  set dbu    [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      dict incr macros $name
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
      dict incr counts $flavor
    } else {
      dict incr counts other
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict set counts area [expr {[dict get $counts area] + $area}]
  }
  dict set counts macros $macros
  return $counts
}
