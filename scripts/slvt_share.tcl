# ============================================================================
# slvt_share.tcl : SLVT share of the cells at each level
# ============================================================================

# Run with openroad -exit -no_init. SLVT_PARTITION_ODB and SLVT_TOP_ODB name
# the databases (both final ones by default). An empty SLVT_TOP_ODB leaves
# the top and the whole port out, and the verdict says so.

set root    [file normalize [file dirname [info script]]/..]
set results $root/build/%s/results/asap7/%s/base/6_final.odb
set limit   32.0

set levels {}
foreach {level variable} {rpl_sublink SLVT_PARTITION_ODB marne_rpl SLVT_TOP_ODB} {
  if {![info exists ::env($variable)]} {
    dict set levels $level [format $results $level $level]
  } elseif {$::env($variable) ne ""} {
    dict set levels $level $::env($variable)
  }
}

# ----------------------------------------------------------------------------
# Cell counts by threshold voltage
# ----------------------------------------------------------------------------

source [file dirname [info script]]/cell_count.tcl

proc count_cells {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  return [cell_counts [[$database getChip] getBlock]]
}

set rows     {}
set failures 0
set missing  {}
dict for {level file} $levels {
  if {![file exists $file]} {
    lappend missing "$level ($file)"
    incr failures
    continue
  }
  dict set rows $level [count_cells $file]
}

# The whole port counts each partition copy that the top places
if {[dict exists $rows rpl_sublink] && [dict exists $rows marne_rpl]} {
  set copies [expr {[dict exists $rows marne_rpl macros rpl_sublink] ? [dict get $rows marne_rpl macros rpl_sublink] : 0}]
  set port [dict create macros {}]
  foreach key {cells L R SL other} {
    dict set port $key [expr {[dict get $rows marne_rpl $key] + $copies * [dict get $rows rpl_sublink $key]}]
  }
  dict set rows "port ($copies partitions)" $port
  if {$copies == 0} {
    puts "slvt_share: the top places no rpl_sublink"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-22s %8s %8s %8s %8s %6s %8s %6s  %s" level cells LVT RVT SLVT other "SLVT %" limit verdict]
puts [string repeat - 90]
dict for {level counts} $rows {
  set cells [dict get $counts cells]
  if {$cells == 0} {
    puts [format "%-22s %8d %44s  %s" $level 0 "" "FAIL no cells"]
    incr failures
    continue
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-22s %8d %8d %8d %8d %6d %7.1f%% %5.0f%%  %s" $level $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts other] $share $limit $verdict]
}
puts [string repeat - 90]
foreach level $missing {
  puts "FAIL  no database for $level"
}

set judged [dict keys $rows]
if {$failures} {
  puts "slvt_share: FAIL ($failures of [expr {[dict size $rows] + [llength $missing]}] levels)"
  exit 1
}
if {![dict exists $levels marne_rpl]} {
  puts "slvt_share: PASS (rpl_sublink only, the top and the port are not judged)"
} else {
  puts "slvt_share: PASS ([join $judged {, }])"
}
exit 0
