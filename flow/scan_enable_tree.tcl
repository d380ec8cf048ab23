# Buffer tree for scan_en, built from the placed scan flops

set block [ord::get_db_block]
set db [ord::get_db]
set leaf_fanout 24
set branch_fanout 12

proc serpentine_order { entries band } {
  set rows [dict create]
  foreach entry $entries {
    dict lappend rows [expr { [lindex $entry 1] / $band }] $entry
  }
  set order {}
  foreach row [lsort -integer [dict keys $rows]] {
    set direction [expr { $row % 2 ? "-decreasing" : "-increasing" }]
    foreach entry [lsort -integer $direction -index 0 [dict get $rows $row]] {
      lappend order $entry
    }
  }
  return $order
}

# One level: each run of nearby pins gets a buffer at its centre
proc buffer_level { pins fanout level master } {
  set block [ord::get_db_block]
  set band [expr { round(5.4 * [$block getDbUnitsPerMicron]) }]
  set ordered [serpentine_order $pins $band]
  set inputs {}
  for { set first 0 } { $first < [llength $ordered] } { incr first $fanout } {
    set run [lrange $ordered $first [expr { $first + $fanout - 1 }]]
    set index [expr { $first / $fanout }]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
    set sum_x 0
    set sum_y 0
    foreach entry $run {
      lassign $entry x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr { $sum_x / [llength $run] }]
    set y [expr { $sum_y / [llength $run] }]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list $x $y [$buffer findITerm A]]
  }
  return $inputs
}

# The placer may already have buffered scan_en as a high-fanout net. A tree is built
# here only where the scan flops still share one net.
set pins {}
set nets [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set iterm [$inst findITerm SE]
    lassign [$inst getLocation] x y
    lappend pins [list $x $y $iterm]
    dict incr nets [$iterm getNet]
  }
}
set leaves [llength $pins]

if { [dict size $nets] == 1 } {
  set root [lindex [dict keys $nets] 0]
  set level 0
  set pins [buffer_level $pins $leaf_fanout $level [$db findMaster BUFx4_ASAP7_75t_R]]
  while { [llength $pins] > $branch_fanout } {
    incr level
    set pins [buffer_level $pins $branch_fanout $level [$db findMaster BUFx8_ASAP7_75t_R]]
  }
  foreach entry $pins {
    [lindex $entry 2] connect $root
  }
  utl::info FLW 931 "scan_en tree: $leaves scan flops under [expr { $level + 1 }] levels of buffers."
} else {
  set widest 0
  dict for {net count} $nets {
    set widest [expr { max($widest, $count) }]
  }
  utl::info FLW 933 "scan_en tree: $leaves scan flops already on [dict size $nets] buffered nets, at most $widest a net."
}
