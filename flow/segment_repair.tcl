# After global route: the reduction's last segment, repaired to its own margin

if { ![info exists ::env(LEVERET_REDUCTION_MARGIN)] || $::env(LEVERET_REDUCTION_MARGIN) eq "" } {
  return
}

# The design's setup repair stops at its margin, and at global route it also gives slack
# above that margin back for area. The segment from the column winners to the block winner
# then kept small drivers on its long wires across the field, such as a BUFx4 with 26 fF at
# 115 ps of slew. Here setup repair runs once more on global route parasitics, with every
# cell outside the segment held, aiming at the margin that the outline file sets. The held
# ends miss that margin too, so the repair is told to close the ends within reach rather
# than stop at the worst one.
source $::env(FLOW_DIR)/bus_layers.tcl
set margin $::env(LEVERET_REDUCTION_MARGIN)
set start_pattern {^u_reduce[./](g_column\[[0-9]+\][./](g_default[./])?stage8_|stage9_|stage10_)}
set end_pattern {^(u_reduce[./](stage9_|stage10_)|res_(next_hop|hit)_q)}

set block [ord::get_db_block]
set starts {}
set ends {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] } {
    set name [bus_plain_name $inst]
    if { [regexp $start_pattern $name] } {
      lappend starts $inst
    }
    if { [regexp $end_pattern $name] } {
      lappend ends $inst
    }
  }
}

# Segment cells: the logic on nets that join a start register to an end register
proc segment_cells { starts ends } {
  set forward [bus_forward_nets $starts]
  set cells [dict create]
  dict for { net _ } [bus_backward_nets $ends] {
    if { ![dict exists $forward $net] } {
      continue
    }
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] && [bus_is_logic [$term getInst]] } {
        dict set cells [$term getInst] 1
      }
    }
  }
  return $cells
}

set members [segment_cells $starts $ends]
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $members $inst] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
utl::info FLW 961 "Reduction segment: [dict size $members] cells repaired to $margin ps, [llength $held] cells held."

# The repair that closes the ends within reach and moves no cell comes from a hook in tools/,
# which reads ::segment_margin; without it the stage stops, since a plain repair would move
# cells that route repair reads as placed.
global_route -start_incremental
estimate_parasitics -global_routing
if { ![info exists ::env(PNR_SEGMENT_REPAIR_TCL)] || $::env(PNR_SEGMENT_REPAIR_TCL) eq "" } {
  utl::error FLW 983 "No segment repair hook (PNR_SEGMENT_REPAIR_TCL) for the margin of $margin ps."
}
set ::segment_margin $margin
source $::env(PNR_SEGMENT_REPAIR_TCL)
detailed_placement
global_route -end_incremental

foreach inst $held {
  $inst setDoNotTouch 0
}

# Route repair would give the slack back again, so the segment's cells are held from here on
set kept 0
dict for { inst _ } [segment_cells $starts $ends] {
  if { ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 962 "Reduction segment: $kept cells held for the later repairs."
estimate_parasitics -global_routing
