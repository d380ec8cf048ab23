# Placement buffers back beside their own nets

# Timing-driven global placement removes the synthesis buffers and buffers again as it
# spreads, and it can give a new buffer the group of a distant station, whose region then
# holds it there while its net crosses the die and back. A buffer whose group holds none
# of the cells on its nets leaves the group and moves into the box of those cells.
# region_cells.tcl joins it to the region under it before detailed placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_masters [dict create]
set moved 0
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if { $group == "NULL" || [$inst isFixed] } {
    continue
  }
  set master [$inst getMaster]
  if { ![dict exists $buffer_masters [$master getName]] } {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    dict set buffer_masters [$master getName] [expr { $cell != "" && [get_property $cell is_buffer] }]
  }
  if { ![dict get $buffer_masters [$master getName]] } {
    continue
  }

  set xs {}
  set ys {}
  set own_group 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour == $inst } {
        continue
      }
      if { [$neighbour getGroup] == $group } {
        set own_group 1
      }
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { $own_group || [llength $xs] == 0 } {
    continue
  }

  lassign [$inst getLocation] x y
  set x [expr { min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs]) }]
  set y [expr { min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys]) }]
  utl::info FLW 981 "[$inst getName] leaves group [$group getName] for ([expr { $x / double($dbu) }], [expr { $y / double($dbu) }])."
  $group removeInst $inst
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 982 "$moved placement buffers left a group that holds none of the cells on their nets."

# Rules of the outline file, so that repair after global placement already sees them
source $::env(FLOW_DIR)/region_rules.tcl
apply_region_rules
