# Bus plan layers for the long nets between stations

# Each segment runs from its start registers to its end registers. Every net of the logic
# between them that spans at least bus_span_um gets the segment's layers, and the short
# ones inside a station's logic keep the global layers.
set bus_span_um 20
set bus_segments {
  {^stage[234]_key_q} {^stage[345]_key_q} M6-M7
  {^stage5_key_q} {^g_slice\[[0-9]+\][./]u_slice[./]stage6_key_q} M5-M7
  {^u_root_encoder[./]g_group\[[0-9]+\][./]stage3_} {^g_slice\[[0-9]+\][./]u_slice[./]stage4_(address|read)_q} M6-M7
  {^g_slice\[[0-9]+\][./]u_slice[./](stage7_|g_spare[./]stage7_spare_q)} {^u_reduce[./]g_column\[[0-9]+\][./](g_default[./])?stage8_} M5-M7
  {^u_reduce[./](g_column\[[0-9]+\][./](g_default[./])?stage8_|stage9_|stage10_)} {^(u_reduce[./](stage9_|stage10_)|res_(next_hop|hit)_q)} M6-M7
}

proc bus_plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc bus_is_logic { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]] }]
}

# Nets reached forward from the outputs of the start registers, through logic only
proc bus_forward_nets { starts } {
  set seen [dict create]
  set work {}
  foreach inst $starts {
    foreach term [$inst getITerms] {
      if { [$term isOutputSignal] && [$term getNet] != "NULL" } {
        lappend work [$term getNet]
      }
    }
  }
  while { [llength $work] > 0 } {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { [$term isInputSignal] && [bus_is_logic $inst] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend work [$out getNet]
          }
        }
      }
    }
  }
  return $seen
}

# Nets reached backward from the D pins of the end registers, through logic only
proc bus_backward_nets { ends } {
  set seen [dict create]
  set work {}
  foreach inst $ends {
    set term [$inst findITerm D]
    if { $term != "NULL" && [$term getNet] != "NULL" } {
      lappend work [$term getNet]
    }
  }
  while { [llength $work] > 0 } {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { [$term isOutputSignal] && [bus_is_logic $inst] } {
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            lappend work [$input getNet]
          }
        }
      }
    }
  }
  return $seen
}

proc bus_net_span { net } {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { (([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu) }]
}

set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isSequential] } {
    lappend registers [list [bus_plain_name $inst] $inst]
  }
}

set ::bus_net_layers [dict create]
set bus_total 0
foreach { start_pattern end_pattern layers } $bus_segments {
  set starts {}
  set ends {}
  foreach entry $registers {
    lassign $entry name inst
    if { [regexp $start_pattern $name] } {
      lappend starts $inst
    }
    if { [regexp $end_pattern $name] } {
      lappend ends $inst
    }
  }
  set backward [bus_backward_nets $ends]
  set nets {}
  dict for { net _ } [bus_forward_nets $starts] {
    if { [dict exists $backward $net] && [bus_net_span $net] >= $bus_span_um } {
      lappend nets [$net getName]
    }
  }
  dict lappend ::bus_net_layers $layers {*}$nets
  incr bus_total [llength $nets]
  utl::info FLW 971 "Bus segment to $end_pattern: [llength $starts] starts, [llength $ends] ends,\
    [llength $nets] nets over $bus_span_um um on $layers."
}

# OpenROAD keeps one layer range for all signal nets. The place-and-route tool's own
# command for a range per net comes from a hook in tools/, which reads ::bus_net_layers.
if { [info exists ::env(PNR_NET_LAYERS_TCL)] && $::env(PNR_NET_LAYERS_TCL) != "" } {
  source $::env(PNR_NET_LAYERS_TCL)
} else {
  utl::warn FLW 972 "No per-net layer hook (PNR_NET_LAYERS_TCL): $bus_total bus nets keep the global layers."
}
