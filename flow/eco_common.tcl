# Shared steps of the ECO scripts

source $::env(FLOW_DIR)/libraries.tcl

# Both corners, the routed database and the flow's constraints, which leave scan_en free
proc eco_load { odb sdc } {
  define_corners SS FF
  read_corner_libraries SS SS
  read_corner_libraries FF FF
  read_db $odb
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $::env(FLOW_DIR)/wire_rc.tcl
  set_thread_count $::env(ECO_THREADS)

  # The flow's routing layers and capacity
  set_routing_layers -signal M2-M7
  set_routing_layers -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# Scan chains from each scan output back to its scan input, through buffers and
# inverters; gives the flops of each chain in shift order
proc eco_scan_chains { } {
  set block [ord::get_db_block]
  set chains {}
  for { set index 0 } { $index < 8 } { incr index } {
    set flops {}
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    while { 1 } {
      if { [llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] == "INPUT" } {
        break
      }
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver == "NULL" } {
        utl::error FLW 953 "ECO: scan chain $index has no driver on [$net getName]."
      }
      set inst [$driver getInst]
      set scan_in [$inst findITerm SI]
      if { $scan_in != "NULL" } {
        set flops [linsert $flops 0 $inst]
        set net [$scan_in getNet]
      } else {
        set net [[$inst findITerm A] getNet]
      }
    }
    lappend chains $flops
  }
  return $chains
}

# Cells join the region that contains their center, as the flow's placement hook does
proc eco_join_regions { insts } {
  set block [ord::get_db_block]

  # Rules of the outline file, for the new cells alone, since only their nets are routed again
  source $::env(FLOW_DIR)/region_rules.tcl
  if { [apply_region_rules $insts] } {
    set free {}
    foreach inst $insts {
      if { [$inst getGroup] == "NULL" } {
        lappend free $inst
      }
    }
    set insts $free
  }

  set joined 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach region [$block getRegions] {
      set groups [$region getGroups]
      if { [llength $groups] == 0 } {
        continue
      }
      foreach box [$region getBoundaries] {
        if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
          [lindex $groups 0] addInst $inst
          incr joined
          break
        }
      }
    }
  }
  utl::info FLW 954 "ECO: $joined of [llength $insts] new cells joined a region."
}

proc eco_unique_nets { nets } {
  set names {}
  set unique {}
  foreach net $nets {
    set name [$net getName]
    if { [lsearch -exact $names $name] < 0 } {
      lappend names $name
      lappend unique $net
    }
  }
  return $unique
}

# Fill cells that stand where new cells are to go, found once for all windows
proc eco_clear_fill { windows } {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "CORE_SPACER" && ![string match DECAP* [$master getName]] } {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

proc eco_detailed_route { drc_report } {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
}

# Fill and decap masters that the database holds, for a refill after repair
proc eco_fill_masters { } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_SPACER" || [string match DECAP* [$master getName]] } {
      if { [lsearch -exact $names [$master getName]] < 0 } {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# New and resized cells legalized with every other cell locked, then only the nets on
# their pins routed again. Gives the added and resized cells and the rerouted nets.
proc eco_legalize_and_route { masters drc_report } {
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      lappend added $inst
    } elseif { [dict get $masters $name] != [[$inst getMaster] getName] } {
      lappend resized $inst
    } elseif { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  eco_join_regions $added
  detailed_placement -max_displacement {20 4}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched {}
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        lappend touched $net
      }
    }
  }
  set touched [eco_unique_nets $touched]
  foreach net $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  eco_detailed_route $drc_report
  return [list $added $resized $touched]
}
