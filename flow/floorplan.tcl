# Floorplan hook: scan swap, slice macros, station regions

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc to_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc is_anchor { inst } {
  set master [$inst getMaster]
  return [expr { [$master isSequential] || [string match ICG* [$master getName]] }]
}

proc is_logic { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && ![is_anchor $inst] }]
}

proc data_inputs { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$iterm isInputSignal] && [$mterm getSigType] != "CLOCK" && ![regexp {^(CLK|clk)$} [$mterm getName]] } {
      set net [$iterm getNet]
      if { $net != "NULL" } {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Slice macros

# Each slice's left macro is mirrored so that both pin edges face the channel.
proc place_slice_macros { slots } {
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    if { ![regexp {^g_slice\[([0-9]+)\][./]u_slice[./]u_sram_(left|right)[./]} [plain_name $inst] -> slice side] } {
      utl::error FLW 911 "Macro [plain_name $inst] belongs to no slice."
    }
    if { ![dict exists $slots $slice] } {
      utl::error FLW 912 "No slot for slice $slice."
    }
    lassign [dict get $slots $slice] left_x right_x y
    if { $side == "left" } {
      $inst setOrient MY
      $inst setLocation [to_dbu $left_x] [to_dbu $y]
    } else {
      $inst setOrient R0
      $inst setLocation [to_dbu $right_x] [to_dbu $y]
    }
    $inst setPlacementStatus FIRM
    incr placed
  }
  utl::info FLW 913 "Placed $placed slice macros."
}

proc set_macro_halos { microns } {
  set halo [to_dbu $microns]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      odb::dbBox_create $inst $halo $halo $halo $halo
    }
  }
}

# Region members

# Port stations take the flops at a port or one gate from it.
proc claim_port_flops { label pattern } {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![regexp $pattern [$bterm getName]] || [$bterm getNet] == "NULL" } {
      continue
    }
    set net [$bterm getNet]
    if { [$bterm getIoType] == "INPUT" } {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [is_anchor $inst] } {
          claim $inst $label
        } elseif { [is_logic $inst] } {
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
              foreach load [[$out getNet] getITerms] {
                if { [is_anchor [$load getInst]] } {
                  claim [$load getInst] $label
                }
              }
            }
          }
        }
      }
    } else {
      set driver [net_driver $net]
      if { $driver == "NULL" } {
        continue
      }
      if { [is_anchor $driver] } {
        claim $driver $label
      } elseif { [is_logic $driver] } {
        foreach input [data_inputs $driver] {
          set source [net_driver $input]
          if { $source != "NULL" && [is_anchor $source] } {
            claim $source $label
          }
        }
      }
    }
  }
}

proc claim_hierarchy { label pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_anchor $inst] && ![[$inst getMaster] isBlock] && [regexp $pattern [plain_name $inst]] } {
      claim $inst $label
    }
  }
}

proc claim { inst label } {
  if { ![info exists ::region_member($inst)] } {
    set ::region_member($inst) $label
  }
}

# Logic whose every load lies in one group joins that group. Labels run back from the
# registers and macros; a cell that two groups or a free register reach stays free.
proc claim_cones { } {
  set work {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_logic $inst] } {
      continue
    }
    set label "-"
    if { [info exists ::region_member($inst)] } {
      set label $::region_member($inst)
    } elseif { [[$inst getMaster] isBlock] && [regexp {^g_slice\[([0-9]+)\][./]} [plain_name $inst] -> slice] } {
      set label slice_$slice
    }
    foreach net [data_inputs $inst] {
      set driver [net_driver $net]
      if { $driver != "NULL" && [is_logic $driver] } {
        lappend work $driver $label
      }
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [$bterm getNet] != "NULL" } {
      set driver [net_driver [$bterm getNet]]
      if { $driver != "NULL" && [is_logic $driver] } {
        lappend work $driver "-"
      }
    }
  }

  for { set index 0 } { $index < [llength $work] } { incr index 2 } {
    set inst [lindex $work $index]
    set label [lindex $work $index+1]
    if { [info exists state($inst)] } {
      if { $state($inst) == $label || $state($inst) == "*" } {
        continue
      }
      set label "*"
    }
    set state($inst) $label
    foreach net [data_inputs $inst] {
      set driver [net_driver $net]
      if { $driver != "NULL" && [is_logic $driver] } {
        lappend work $driver $label
      }
    }
  }

  foreach inst [array names state] {
    if { $state($inst) != "-" && $state($inst) != "*" } {
      claim $inst $state($inst)
    }
  }
}

# The row index's select cone, found from the nets between its registers
proc claim_select_cone { label start_pattern end_pattern } {
  source $::env(FLOW_DIR)/region_rules.tcl
  set cells [select_cone_cells $start_pattern $end_pattern]
  foreach inst $cells {
    claim $inst $label
  }
  utl::info FLW 976 "Select cone: [llength $cells] cells claimed for $label."
}

proc make_region { label boxes } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $label]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  }
  set group [odb::dbGroup_create $region $label]
  set count 0
  foreach inst [array names ::region_member] {
    if { $::region_member($inst) == $label } {
      $group addInst $inst
      incr count
    }
  }
  utl::info FLW 914 "Region $label: $count cells in [llength $boxes] boxes."
}

source $::env(FLOW_DIR)/scan_swap.tcl

# Exceptions that named the old flops went with them, so the constraints are read again.
read_sdc $::env(LEVERET_SDC)

array unset ::region_member
source $::env(FLOORPLAN_TCL)
