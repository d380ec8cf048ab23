# Functional ECO of release 1.1 on the routed database of release 1.0: the collision
# mark follows the lookup from stage 4 to stage 9 and sets the stage 10 next hop to 0xFFF

source $::env(FLOW_DIR)/eco_common.tcl

eco_load $::env(ECO_START_ODB) $::env(ECO_SDC)
set block [ord::get_db_block]
set changes [open $::env(ECO_CHANGES) w]

# Existing objects by name
proc existing_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 950 "ECO: instance $name is not in the start database."
  }
  return $inst
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 951 "ECO: [$inst getName]/$pin is not connected."
  }
  return $net
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# New cells stand at the position of a neighbour until they are legalized
set new_cells {}
set changed_nets {}

proc add_cell { master_name name near } {
  global new_cells
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 952 "ECO: no master $master_name."
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [inst_center $near] x y
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}

proc add_net { name } {
  global changed_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  lappend changed_nets $net
  return $net
}

proc connect { inst pin net } {
  global changed_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $iterm disconnect
    lappend changed_nets $old
  }
  $iterm connect $net
  lappend changed_nets $net
}

# Fill cells make way in a window around each new cell's position, and the gaps are
# filled again after routing
set fill_windows {}

proc fill_window { near } {
  global fill_windows
  lassign [inst_center $near] x y
  lappend fill_windows [list [expr { $x - 3000 }] [expr { $y - 540 }] [expr { $x + 3000 }] [expr { $y + 540 }]]
}

set chains_before [eco_scan_chains]

global_route -start_incremental

# Collision mark, stages 4 to 9: each flop sits beside the root hit of its stage, on
# the same clock leaf and scan enable, and takes that flop's place in its scan chain.
# The flops give only QN, so an inverter in front of each keeps the register's polarity.
set previous [existing_inst {stage3_slot_q$_SDFF_PP0_}]
foreach stage {4 5 6 7 8 9} {
  set root_hit [existing_inst "stage${stage}_root_hit_q\$_DFF_P_"]
  set name "stage${stage}_collision_q\$_DFF_P_"
  fill_window $root_hit
  fill_window $previous

  set flop [add_cell SDFHx1_ASAP7_75t_R $name $root_hit]
  set inverter [add_cell INVx1_ASAP7_75t_R "eco_stage${stage}_collision_d_inv" $previous]
  connect $inverter A [pin_net $previous QN]
  set data [add_net "eco_stage${stage}_collision_d"]
  connect $inverter Y $data
  connect $flop D $data
  connect $flop CLK [pin_net $root_hit CLK]
  connect $flop SE [pin_net $root_hit SE]

  # Scan: the new flop goes in just ahead of the root hit flop
  set mark [add_net "eco_stage${stage}_collision_qn"]
  connect $flop QN $mark
  connect $flop SI [pin_net $root_hit SI]
  connect $root_hit SI $mark
  puts $changes "scan: $name ahead of [$root_hit getName]"

  set previous $flop
}

# Stage 10: each next-hop bit becomes its old value or the mark. A collision has its
# root hit cleared, so the old value is zero whenever the mark is set.
set mark_inverter [add_cell INVx3_ASAP7_75t_R eco_collision_mark_inv $previous]
connect $mark_inverter A [pin_net $previous QN]
set mark [add_net eco_collision_mark]
connect $mark_inverter Y $mark

for { set bit 0 } { $bit < 12 } { incr bit } {
  set next_hop [existing_inst "u_reduce.stage10_next_hop_q\[$bit\]\$_DFF_P_"]
  fill_window $next_hop
  set gate [add_cell OR2x2_ASAP7_75t_R "eco_next_hop_collision_or_$bit" $next_hop]
  connect $gate A [pin_net $next_hop D]
  connect $gate B $mark
  set data [add_net "eco_next_hop_d_$bit"]
  connect $gate Y $data
  connect $next_hop D $data
}
fill_window $mark_inverter
set fill_removed [eco_clear_fill $fill_windows]

# New cells join the region under them
eco_join_regions $new_cells

# Legalize the new cells alone: every other cell is locked, and placed again after
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $new_cells $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {20 4}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $new_cells {
  lassign [inst_center $inst] x y
  puts $changes [format "cell added %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
puts $changes "fill cells removed around the new cells $fill_removed"

# Chains as traced again from their scan outputs
set chains_after [eco_scan_chains]
for { set index 0 } { $index < 8 } { incr index } {
  set before [llength [lindex $chains_before $index]]
  set after [llength [lindex $chains_after $index]]
  if { $after != $before } {
    puts $changes "chain $index lengthened from $before to $after flops"
  }
}
write_db $::env(ECO_OUT_DIR)/eco_placed.odb

# Route: wires go only on the nets whose pins changed
set rerouted [eco_unique_nets $changed_nets]
foreach net $rerouted {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts $changes "net rerouted [$net getName]"
}
global_route -end_incremental
eco_detailed_route $::env(ECO_OUT_DIR)/eco_route_drc.rpt

puts $changes "cells added [llength $new_cells], nets rerouted [llength $rerouted]"
close $changes
write_db $::env(ECO_OUT_DIR)/eco_routed.odb
