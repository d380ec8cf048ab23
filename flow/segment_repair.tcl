# After global route: bus segments repaired to margins of their own

set segment_margins {}
foreach { name variable } { row_index LEVERET_ROW_INDEX_MARGIN reduction LEVERET_REDUCTION_MARGIN } {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend segment_margins $name $::env($variable)
  }
}
if { [llength $segment_margins] == 0 } {
  return
}

# The design's setup repair stops at its margin, and at global route it also gives slack
# above that margin back for area. The segment from the column winners to the block winner
# then kept small drivers on its long wires across the field, such as a BUFx4 with 26 fF at
# 115 ps of slew, and the row index lost 15 ps the same way. Here setup repair runs once
# more on global route parasitics for each segment that the outline file gives a margin,
# with every cell outside the segment held. The held ends miss that margin too, so the
# repair is told to close the ends within reach rather than stop at the worst one. That
# also buffers nets between held cells anywhere in the design, 1,773 buffers at the row
# index's margin, so the row index also holds every net outside the segment. The
# reduction keeps the repair of release 1.9, and runs second.
source $::env(FLOW_DIR)/bus_layers.tcl
set segment_patterns {
  reduction {
    {Reduction segment}
    {^u_reduce[./](g_column\[[0-9]+\][./](g_default[./])?stage8_|stage9_|stage10_)}
    {^(u_reduce[./](stage9_|stage10_)|res_(next_hop|hit)_q)}
    cells
  }
  row_index {
    {Row index segment}
    {^u_root_encoder[./]g_group\[[0-9]+\][./]stage3_}
    {^g_slice\[[0-9]+\][./]u_slice[./]stage4_(address|read)_q}
    {cells nets}
  }
}

# Segment nets join a start register to an end register, and segment cells are the logic on them
proc segment_nets { starts ends } {
  set forward [bus_forward_nets $starts]
  set nets [dict create]
  dict for { net _ } [bus_backward_nets $ends] {
    if { [dict exists $forward $net] } {
      dict set nets $net 1
    }
  }
  return $nets
}

proc segment_cells { starts ends } {
  set cells [dict create]
  dict for { net _ } [segment_nets $starts $ends] {
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] && [bus_is_logic [$term getInst]] } {
        dict set cells [$term getInst] 1
      }
    }
  }
  return $cells
}

# The repair that closes the ends within reach and moves no cell comes from a hook in tools/,
# which reads ::segment_margin; without it the stage stops, since a plain repair would move
# cells that route repair reads as placed.
if { ![info exists ::env(PNR_SEGMENT_REPAIR_TCL)] || $::env(PNR_SEGMENT_REPAIR_TCL) eq "" } {
  utl::error FLW 983 "No segment repair hook (PNR_SEGMENT_REPAIR_TCL) for the margins $segment_margins."
}

set block [ord::get_db_block]
foreach { name margin } $segment_margins {
  lassign [dict get $segment_patterns $name] title start_pattern end_pattern held_kinds
  set starts {}
  set ends {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isSequential] } {
      set plain [bus_plain_name $inst]
      if { [regexp $start_pattern $plain] } {
        lappend starts $inst
      }
      if { [regexp $end_pattern $plain] } {
        lappend ends $inst
      }
    }
  }
  if { [llength $starts] == 0 || [llength $ends] == 0 } {
    utl::error FLW 989 "$title: [llength $starts] start and [llength $ends] end registers found."
  }

  set members [segment_cells $starts $ends]
  set held {}
  foreach inst [$block getInsts] {
    if { ![dict exists $members $inst] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set held_nets {}
  if { [lsearch $held_kinds nets] >= 0 } {
    set free_nets [segment_nets $starts $ends]
    foreach net [$block getNets] {
      if { [$net getSigType] eq "SIGNAL" && ![dict exists $free_nets $net] && ![$net isDoNotTouch] } {
        $net setDoNotTouch 1
        lappend held_nets $net
      }
    }
  }
  utl::info FLW 961 "$title: [dict size $members] cells repaired to $margin ps, [llength $held] cells and\
      [llength $held_nets] nets held."

  global_route -start_incremental
  estimate_parasitics -global_routing
  set ::segment_margin $margin
  source $::env(PNR_SEGMENT_REPAIR_TCL)
  detailed_placement
  global_route -end_incremental

  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  # Route repair would give the slack back again, so the segment's cells are held from here on
  set kept 0
  dict for { inst _ } [segment_cells $starts $ends] {
    if { ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  utl::info FLW 962 "$title: $kept cells held for the later repairs."
  estimate_parasitics -global_routing
}
