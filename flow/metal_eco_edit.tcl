# Release 1.4 on a grade's routed 1.3 database: spare cells carry the discard mark
# D[13] from its macro pin to the stage 10 hit register, with no cell added or moved

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

proc existing_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 960 "Metal ECO: instance $name is not in the start database."
  }
  return $inst
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 961 "Metal ECO: [$inst getName]/$pin is not connected."
  }
  return $net
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Clock port of a flop, traced back through the tree's buffers and inverters. A clock
# gate on the way makes the leaf a gated one.
proc clock_source { inst } {
  set net [pin_net $inst CLK]
  set gated 0
  while { [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      utl::error FLW 962 "Metal ECO: clock net [$net getName] of [$inst getName] has no driver."
    }
    set cell [$driver getInst]
    if { [string match ICG* [[$cell getMaster] getName]] } {
      set gated 1
      set net [pin_net $cell CLK]
    } else {
      set net [pin_net $cell A]
    }
  }
  return [list [[lindex [$net getBTerms] 0] getName] $gated]
}

# Anchors: the registers that the new ones stand beside. D[13] is bit 63 of slice 6's
# right macro, and D[12] rides in slice 6, column 1 and the stage 9 default register.
set macro [existing_inst {g_slice[6].u_slice.u_sram_right.u_macro}]
set macro_pin [$macro findITerm {rd_out[63]}]
set stage7_default [existing_inst {g_slice[6].u_slice.g_spare.stage7_spare_q$_DFF_P_}]
set stage8_default [existing_inst {u_reduce.g_column[1].g_default.stage8_default_q[4]$_DFF_P_}]
set stage9_default [existing_inst {u_reduce.stage9_default_q[12]$_DFF_P_}]
set stage9_hit [existing_inst {u_reduce.stage9_hit_q$_DFF_P_}]
set stage10_hit [existing_inst {u_reduce.stage10_hit_q$_DFF_P_}]

set pin_box [$macro_pin getBBox]
set macro_point [list [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]

# Spares left in each cluster, by kind, and each cluster's centre
set free [dict create]
set sums [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^spare_(c[0-9]+)_([a-z]+)(_[0-9]+)?$} [$inst getName] -> cluster kind] } {
    continue
  }
  lassign [inst_center $inst] x y
  lassign {0 0 0} sum_x sum_y count
  if { [dict exists $sums $cluster] } {
    lassign [dict get $sums $cluster] sum_x sum_y count
  }
  dict set sums $cluster [list [expr { $sum_x + $x }] [expr { $sum_y + $y }] [expr { $count + 1 }]]
  if { $kind == "tiehi" || $kind == "tielo" } {
    continue
  }
  dict lappend free $cluster $kind $inst
}
set centers [dict create]
dict for { cluster entry } $sums {
  lassign $entry sum_x sum_y count
  dict set centers $cluster [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# Only clusters whose flops hang on free leaves of the core clock serve this change
set core_clusters {}
dict for { cluster cells } $free {
  set usable 1
  foreach { kind inst } $cells {
    if { $kind == "flop" } {
      lassign [clock_source $inst] port gated
      if { $port != "clk" || $gated } {
        set usable 0
      }
    }
  }
  if { $usable } {
    lappend core_clusters $cluster
  }
}
utl::info FLW 963 "Metal ECO: [llength $core_clusters] of [dict size $free] clusters are on free leaves of clk."

proc free_count { cluster kind } {
  global free
  set count 0
  foreach { name inst } [dict get $free $cluster] {
    if { $name == $kind } {
      incr count
    }
  }
  return $count
}

proc cluster_distance { cluster points } {
  global centers
  lassign [dict get $centers $cluster] cx cy
  set total 0
  foreach point $points {
    lassign $point x y
    set total [expr { $total + abs($x - $cx) + abs($y - $cy) }]
  }
  return $total
}

# Nearest cluster that still has COUNT cells of KIND, to the points that they join
proc nearest_cluster { kind count points } {
  global core_clusters
  set best ""
  set best_distance 0
  foreach cluster $core_clusters {
    if { [free_count $cluster $kind] < $count } {
      continue
    }
    set distance [cluster_distance $cluster $points]
    if { $best == "" || $distance < $best_distance } {
      set best $cluster
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 964 "Metal ECO: no cluster has $count spare $kind cells left."
  }
  return $best
}

set used {}

proc take_spare { cluster kind function } {
  global free used
  set cells [dict get $free $cluster]
  set index [lsearch -exact $cells $kind]
  set inst [lindex $cells [expr { $index + 1 }]]
  dict set free $cluster [lreplace $cells $index [expr { $index + 1 }]]
  lappend used [list $inst $cluster $function]
  return $inst
}

proc take_near { kind function points } {
  return [take_spare [nearest_cluster $kind 1 $points] $kind $function]
}

# Register pairs of stages 6 and 7, and 8 and 9, each from one cluster where one has two flops
proc take_flop_pair { first_function first_point second_function second_point } {
  global core_clusters
  set pairs 0
  foreach cluster $core_clusters {
    if { [free_count $cluster flop] >= 2 } {
      incr pairs
    }
  }
  if { $pairs == 0 } {
    return [list [take_near flop $first_function [list $first_point]] [take_near flop $second_function [list $second_point]]]
  }
  set cluster [nearest_cluster flop 2 [list $first_point $second_point]]
  return [list [take_spare $cluster flop $first_function] [take_spare $cluster flop $second_function]]
}

lassign [take_flop_pair discard_stage6 $macro_point discard_stage7 [inst_center $stage7_default]] flop6 flop7
lassign [take_flop_pair discard_stage8 [inst_center $stage8_default] discard_stage9 [inst_center $stage9_default]] flop8 flop9

# The scan flop has only QN, so an inverter in front of stages 7 to 9 keeps each
# register at the RTL's polarity
set inverter7 [take_near inv discard_stage7_polarity [list [inst_center $flop7]]]
set inverter8 [take_near inv discard_stage8_polarity [list [inst_center $flop8]]]
set inverter9 [take_near inv discard_stage9_polarity [list [inst_center $flop9]]]

# The hit gate reads D[12] from a net that crosses the macro field on M6 and M7 and also
# feeds the next-hop select beside it. The mask is therefore formed beside the stage 9
# registers, from their own outputs, and applied at the stage 10 hit register's D:
#   discard_taken = D[13] & D[12] & ~hit        (NOR2 of ~D[13] and ~D[12], NAND2 with ~hit)
#   stage10 D     = old D & ~discard_taken      (AND2)
set discard_nor [take_near nor discard_and_default [list [inst_center $stage9_default]]]
set discard_nand [take_near nand discard_taken_n [list [inst_center $stage9_hit]]]
set hit_and [take_near and discard_hit_mask [list [inst_center $stage10_hit]]]

# Netlist edit: each pin leaves its old net, and both nets are routed again
set changed_nets {}

proc note_net { net } {
  global changed_nets
  if { [lsearch -exact $changed_nets [$net getName]] < 0 } {
    lappend changed_nets [$net getName]
  }
}

# Spares and their tie nets were made dont-touch at insertion; the marks are lifted for
# the edit and put back on the spares afterwards
proc connect_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if { $old != "NULL" } {
    note_net $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  note_net $net
}

proc new_net { name } {
  if { [[ord::get_db_block] findNet $name] != "NULL" } {
    utl::error FLW 965 "Metal ECO: net $name already exists."
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# D[13] through stages 6 to 9
connect_pin $flop6 D [pin_net $macro rd_out\[63\]]
connect_pin $inverter7 A [pin_net $flop6 QN]
connect_pin $inverter7 Y [new_net eco_discard_stage7_d]
connect_pin $flop7 D [pin_net $inverter7 Y]
connect_pin $inverter8 A [pin_net $flop7 QN]
connect_pin $inverter8 Y [new_net eco_discard_stage8_d]
connect_pin $flop8 D [pin_net $inverter8 Y]
connect_pin $inverter9 A [pin_net $flop8 QN]
connect_pin $inverter9 Y [new_net eco_discard_stage9_d]
connect_pin $flop9 D [pin_net $inverter9 Y]

# Stage 10 hit mask
connect_pin $discard_nor A [pin_net $flop9 QN]
connect_pin $discard_nor B [pin_net $stage9_default QN]
connect_pin $discard_nor Y [new_net eco_discard_default]
connect_pin $discard_nand A [pin_net $discard_nor Y]
connect_pin $discard_nand B [pin_net $stage9_hit QN]
connect_pin $discard_nand Y [new_net eco_discard_taken_n]
set old_hit_net [pin_net $stage10_hit D]
connect_pin $hit_and A $old_hit_net
connect_pin $hit_and B [pin_net $discard_nand Y]
connect_pin $hit_and Y [new_net eco_stage10_hit_d]
connect_pin $stage10_hit D [pin_net $hit_and Y]

foreach entry $used {
  [lindex $entry 0] setDoNotTouch 1
}

# Record of the spares used, the cut and the nets whose pins changed
set record [open $::env(ECO_RECORD) w]
puts $record "# Spares used by the release 1.4 change, written by flow/metal_eco_edit.tcl"
foreach entry $used {
  lassign $entry inst cluster function
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr { $net == "NULL" ? "-" : [$net getName] }]"
  }
  puts $record "spare [$inst getName] $cluster $function [join $pins]"
}
puts $record "cut [$stage10_hit getName] D [$old_hit_net getName] eco_stage10_hit_d"

# Each changed net's old wire by layer, then the wire goes
set layers_before [dict create]
foreach name $changed_nets {
  set net [$block findNet $name]
  puts $record "net $name"
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      dict incr layers_before [expr { $via == "NULL" ? "block via" : [$via getName] }]
    } else {
      dict incr layers_before [[$shape getTechLayer] getName]
    }
  }
  odb::dbWire_destroy $wire
}
close $record
utl::info FLW 966 "Metal ECO: [llength $used] spares used, [llength $changed_nets] nets changed."
utl::info FLW 967 "Metal ECO: old wire shapes of the changed nets by layer: $layers_before"

set net_list [open $::env(ECO_NETS) w]
puts $net_list [join $changed_nets "\n"]
close $net_list

write_db $::env(ECO_EDITED_ODB)
write_def $::env(ECO_EDITED_DEF)
