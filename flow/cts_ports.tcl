# Port registers near the mean clock arrival

# Port budgets count from the mean arrival, so the registers at the request, result and
# ring ports must be clocked within 30 ps of it. The tree builder balances gated against
# free branches only coarsely. A port register that is late behind a clock gate is hung
# straight on the gate's output, and one that is early gets a delay buffer, ahead of its
# gate where the gate drives nothing else.
set port_aim 20
set port_rounds 4

# Arrivals are read at the first corner, the slow one in this flow.
set ::port_scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]

proc mid_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene $::port_scene -digits 2 $pin]
  if { [regexp {\(\S+ \^\) r ([0-9.]+):([0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2 }]
  }
  return ""
}

proc mean_register_arrival { clock } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if { [get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]] } {
      continue
    }
    set arrival [mid_arrival $pin]
    if { $arrival != "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}

proc net_driver_inst { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getInst]
    }
  }
  return "NULL"
}

# Clock gate above a net, through buffers alone
proc gate_above { net } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [net_driver_inst $net]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return $driver
    }
    if { ![string match BUF* $master] } {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# Clock pins of the registers that a port feeds or that drive a port; clock gates and
# macros are no sinks of the tree and are left out.
proc port_register_clock_pins { ports } {
  set pins {}
  foreach port $ports {
    if { [get_property $port direction] == "input" } {
      set ends [get_fanout -from $port -endpoints_only]
    } else {
      set ends [get_fanin -to $port -startpoints_only]
    }
    foreach end $ends {
      if { [get_property $end is_port] } {
        continue
      }
      set cell [get_cells -of_objects $end]
      if { [get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]] } {
        continue
      }
      set name "[get_full_name $cell]/CLK"
      if { [lsearch -exact $pins $name] < 0 } {
        lappend pins $name
      }
    }
  }
  return $pins
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set db_inst([string map {\\ {}} [$inst getName]]) $inst
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set port_groups {
  clk {req_valid req_vrf* req_addr* req_tag* req_hold res_valid res_tag* res_next_hop* res_hit}
  ring_clk {ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
}
set delay_index 0
foreach {clock ports} $port_groups {
  set clock_pins [port_register_clock_pins [get_ports $ports]]
  set port_gates {}
  set mean [mean_register_arrival $clock]

  for { set round 0 } { $round < $port_rounds } { incr round } {
    set late 0
    set early [dict create]
    foreach pin $clock_pins {
      set offset [expr { [mid_arrival $pin] - $mean }]
      set iterm [$db_inst([file dirname $pin]) findITerm CLK]
      set net [$iterm getNet]
      if { $offset > $port_aim } {
        set gate [gate_above $net]
        if { $gate != "NULL" && [[$gate findITerm GCLK] getNet] != $net } {
          $iterm disconnect
          $iterm connect [[$gate findITerm GCLK] getNet]
          incr late
        }
      } elseif { $offset < -$port_aim } {
        dict lappend early [$net getName] $pin
      }
    }
    dict for {net_name pins} $early {
      set net [$block findNet $net_name]
      set driver [net_driver_inst $net]
      if { $driver != "NULL" && [string match ICG* [[$driver getMaster] getName]]
           && [llength [$net getITerms]] == [llength $pins] + 1 } {
        set pins [list "[string map {\\ {}} [$driver getName]]/CLK"]
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pins] \
        -buffer_name port_clock_delay_$delay_index -net_name port_clock_delay_net_$delay_index
      incr delay_index
    }

    # Buffers left without loads by the moves above
    foreach inst [$block getInsts] {
      if { [string match clkbuf* [$inst getName]] } {
        set out [[$inst findITerm Y] getNet]
        if { $out == "NULL" || [llength [$out getITerms]] == 1 } {
          odb::dbInst_destroy $inst
          if { $out != "NULL" } {
            odb::dbNet_destroy $out
          }
        }
      }
    }
    if { $late == 0 && [dict size $early] == 0 } {
      break
    }
    estimate_parasitics -placement
  }

  # A gate whose enable comes straight from an input port has the port delay and its own
  # setup in one cycle, so it is clocked one buffer later. Its registers, on the gate's
  # own net by now, stay within the aim.
  foreach port [get_ports $ports] {
    if { [get_property $port direction] != "input" } {
      continue
    }
    foreach end [get_fanout -from $port -endpoints_only] {
      if { [get_property $end is_port] } {
        continue
      }
      set cell [get_cells -of_objects $end]
      if { [string match ICG* [get_property $cell ref_name]] && [lsearch -exact $port_gates [get_full_name $cell]] < 0 } {
        lappend port_gates [get_full_name $cell]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [get_full_name $cell]/CLK] \
          -buffer_name port_clock_delay_$delay_index -net_name port_clock_delay_net_$delay_index
        incr delay_index
      }
    }
  }
  estimate_parasitics -placement

  set spread {}
  foreach pin $clock_pins {
    lappend spread [expr { round([mid_arrival $pin] - $mean) }]
  }
  utl::info FLW 954 "$clock: [llength $clock_pins] port registers at [tcl::mathfunc::min {*}$spread] to\
    [tcl::mathfunc::max {*}$spread] ps from the mean arrival of [format %.1f $mean] ps,\
    [llength $port_gates] port-enabled gates clocked later."
}
