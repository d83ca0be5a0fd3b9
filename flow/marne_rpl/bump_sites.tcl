# ============================================================================
# bump_sites.tcl : bump feed points on the top's M9 straps
# ============================================================================

# A bump stands on every M9 strap of its rail every 43.2 um, VSS half a pitch
# above VDD. M9 is thin, so each bump feeds its strap over the 16 um of its
# pad, given as five points 4 um apart. The drop analysis (ir_drop.tcl) and
# the sign-off sources (scripts/bump_sources.tcl) both take their points
# from here.
namespace eval bump {
  variable pitch      43.2
  variable offsets    [dict create VDD 0.0 VSS [expr {$pitch / 2}]]
  variable pad_points {-8.0 -4.0 0.0 4.0 8.0}
}

# Feed points of one rail, {x y} in um, strap by strap in database order
proc bump::feed_points {block net_name} {
  variable pitch
  variable offsets
  variable pad_points

  set layer  [[ord::get_db_tech] findLayer M9]
  set offset [dict get $offsets $net_name]
  set reach  [lindex $pad_points end]
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
        continue
      }
      lassign [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
        {ord::dbu_to_microns $value}] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      for {set y [expr {$y0 + $offset + $pitch / 2}]} {$y + $reach <= $y1} {set y [expr {$y + $pitch}]} {
        foreach step $pad_points {
          lappend points [list $x [expr {$y + $step}]]
        }
      }
    }
  }
  return $points
}
