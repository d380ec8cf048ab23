# Spare clusters, once the taps stand and before global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOORPLAN_DIR)/spares.tcl
set ::spare_keep_out $spare_keep_out

proc spare_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Free sites, row by row: the rows' spans less the taps, end caps and cells already placed
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc taken { y x0 x1 } {
  if { ![info exists ::spare_taken($y)] } {
    return 0
  }
  foreach span $::spare_taken($y) {
    if { $x0 < [lindex $span 1] && [lindex $span 0] < $x1 } {
      return 1
    }
  }
  return 0
}

proc in_keep_out { x0 y0 x1 y1 } {
  foreach area $::spare_keep_out {
    lassign $area kx0 ky0 kx1 ky1
    if { $x0 < [spare_dbu $kx1] && [spare_dbu $kx0] < $x1 && $y0 < [spare_dbu $ky1] && [spare_dbu $ky0] < $y1 } {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $::row_height } {
    lappend ::spare_taken($y) [list [$box xMin] [$box xMax]]
  }
}

# The first free span for a cell in a row, from a start point eastward, within a bound
proc free_x { row start width limit } {
  lassign $row y row_x0 row_x1
  set site $::site_width
  set x [expr { $row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site }]
  if { $x < $row_x0 } {
    set x $row_x0
  }
  while { $x + $width <= min($row_x1, $limit) } {
    if { ![taken $y $x [expr { $x + $width }]] && ![in_keep_out $x $y [expr { $x + $width }] [expr { $y + $::row_height }]] } {
      return $x
    }
    incr x $site
  }
  return -1
}

# Cells go row by row from the cluster's south-west corner, at most two flops wide, over
# four rows centred on the target. A row that is cut off moves the cluster a row further.
set cluster_width [spare_dbu 2.8]
set clock_nets [dict create clk [[$block findBTerm clk] getNet] ring_clk [[$block findBTerm ring_clk] getNet]]
set scan_enable [$block findNet scan_en]
set record {}
foreach cluster $spare_clusters {
  lassign $cluster name domain target_x target_y
  set x0 [expr { [spare_dbu $target_x] - $cluster_width / 2 }]

  # Rows are cut at the macros, so only the segments that span the cluster count
  set cluster_rows {}
  foreach row $rows {
    if { [lindex $row 1] <= $x0 && [lindex $row 2] >= $x0 + $cluster_width } {
      lappend cluster_rows $row
    }
  }
  set cluster_rows [lsort -integer -index 0 $cluster_rows]
  set first_row -1
  set nearest ""
  for { set index 0 } { $index < [llength $cluster_rows] } { incr index } {
    set distance [expr { abs([lindex $cluster_rows $index 0] + 2 * $::row_height - [spare_dbu $target_y]) }]
    if { $nearest == "" || $distance < $nearest } {
      set nearest $distance
      set first_row $index
    }
  }

  set cells {}
  foreach { kind master_name } $spare_mix {
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
      utl::error FLW 961 "No master $master_name for spare cells."
    }
    lappend cells [list $kind $master]
  }

  set placed {}
  set row_index $first_row
  set x $x0
  foreach cell $cells {
    lassign $cell kind master
    set width [$master getWidth]
    while 1 {
      if { $row_index >= [llength $cluster_rows] } {
        utl::error FLW 962 "Spare cluster $name runs out of rows."
      }
      set row [lindex $cluster_rows $row_index]
      set free [free_x $row $x $width [expr { $x0 + $cluster_width + 4 * $::site_width }]]
      if { $free >= 0 } {
        break
      }
      incr row_index
      set x $x0
    }
    set inst [odb::dbInst_create $block $master spare_${name}_$kind]
    $inst setOrient [expr { [lindex $row 3] == "MX" ? "MX" : "R0" }]
    $inst setLocation $free [lindex $row 0]
    $inst setPlacementStatus FIRM
    lappend ::spare_taken([lindex $row 0]) [list $free [expr { $free + $width }]]
    set x [expr { $free + $width }]
    dict set placed $kind $inst
  }

  # Ties first, then every gate input on one of them and every flop on its chain and clock
  set high [odb::dbNet_create $block spare_${name}_high]
  set low [odb::dbNet_create $block spare_${name}_low]
  [[dict get $placed tiehi] findITerm H] connect $high
  [[dict get $placed tielo] findITerm L] connect $low
  dict for { kind inst } $placed {
    set master [$inst getMaster]
    if { [string match SDFH* [$master getName]] } {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect [dict get $clock_nets $domain]
      continue
    }
    set tie [expr { $kind in {nand aoi and} ? $high : $low }]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie
      }
    }
  }

  # Gates and ties are held from here on. The flops are held once the tree is built,
  # since the scan stitch, the scan enable tree and the tree builder all connect them.
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  dict for { kind inst } $placed {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
    lassign [$inst getLocation] lx ly
    lappend record [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr { double($lx) / $dbu }] [expr { double($ly) / $dbu }] [$inst getOrient]]
  }
}

set file [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $file [join $record "\n"]
close $file
utl::info FLW 963 "[llength $spare_clusters] spare clusters, [llength $record] cells."
