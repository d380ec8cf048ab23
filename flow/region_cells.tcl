# Cells added since the floorplan join the region they stand in

# Members that were taken out for the clock tree come back first
if { [info exists ::region_members] } {
  foreach { group inst } $::region_members {
    $group addInst $inst
  }
  unset ::region_members
}

# Rules of the outline file: the select cone in its region, repeaters among their loads
source $::env(FLOW_DIR)/region_rules.tcl
apply_region_rules

# Clock, port and repair buffers join no group, and the legalizer would push them out
# of every region, far from their loads. Each joins the region under its position.
set block [ord::get_db_block]
set boxes {}
foreach region [$block getRegions] {
  set groups [$region getGroups]
  if { [llength $groups] == 0 } {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
  }
}

set joined 0
foreach inst [$block getInsts] {
  if { [$inst getGroup] != "NULL" || [$inst isFixed] || ![$inst isPlaced]
       || [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  set bbox [$inst getBBox]
  set x [expr { ([$bbox xMin] + [$bbox xMax]) / 2 }]
  set y [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1 group
    if { $x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1 } {
      $group addInst $inst
      incr joined
      break
    }
  }
}
utl::info FLW 941 "$joined cells joined the region under them."
