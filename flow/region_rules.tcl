# Region rules that an outline file turns on: the row index's select cone in its own
# region, and signal repeaters among their loads in the regions that the outline names

proc rule_is_logic { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]] }]
}

proc rule_is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc rule_plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc rule_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc rule_boxes { region } {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc rule_inside { point boxes } {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

# The point of the boxes nearest to a point, a site clear of each box's edge
proc rule_clamp { point boxes } {
  lassign $point x y
  set margin [expr { [[ord::get_db_block] getDbUnitsPerMicron] / 2 }]
  set best {}
  set best_distance -1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set cx [expr { min(max($x, $x0 + $margin), $x1 - $margin) }]
    set cy [expr { min(max($y, $y0 + $margin), $y1 - $margin) }]
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best [list $cx $cy]
      set best_distance $distance
    }
  }
  return $best
}

# Cell centred on a point
proc rule_move { inst point } {
  lassign $point x y
  set box [$inst getBBox]
  $inst setLocation [expr { $x - ([$box xMax] - [$box xMin]) / 2 }] [expr { $y - ([$box yMax] - [$box yMin]) / 2 }]
}

# Logic between two sets of registers, found from the nets as the bus check finds a segment.
# The repeater trees after the select's last gate carry its result to the slices and are left
# out, so that they stay free to follow their loads.
proc select_cone_cells { start_pattern end_pattern } {
  set starts {}
  set ends {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [rule_is_logic $inst] || [[$inst getMaster] isBlock] } {
      continue
    }
    set name [rule_plain_name $inst]
    if { [regexp -- $start_pattern $name] } {
      lappend starts $inst
    }
    if { [regexp -- $end_pattern $name] } {
      lappend ends $inst
    }
  }

  set work {}
  foreach inst $starts {
    foreach term [$inst getITerms] {
      if { [$term isOutputSignal] && [$term getNet] != "NULL" } {
        lappend work [$term getNet]
      }
    }
  }
  array set forward {}
  while { [llength $work] } {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { ![$term isInputSignal] || ![rule_is_logic $inst] || [info exists forward($inst)] } {
        continue
      }
      set forward($inst) 1
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend work [$out getNet]
        }
      }
    }
  }

  set work {}
  foreach inst $ends {
    set data [$inst findITerm D]
    if { $data != "NULL" && [$data getNet] != "NULL" } {
      lappend work [$data getNet]
    }
  }
  array set backward {}
  while { [llength $work] } {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { ![$term isOutputSignal] || ![rule_is_logic $inst] || [info exists backward($inst)] } {
        continue
      }
      set backward($inst) 1
      foreach in [$inst getITerms] {
        if { [$in isInputSignal] && [$in getNet] != "NULL" } {
          lappend work [$in getNet]
        }
      }
    }
  }

  # Gates of the select, then the repeaters that some gate of the select follows
  array set cone {}
  set repeaters {}
  foreach inst [array names forward] {
    if { [info exists backward($inst)] } {
      if { [rule_is_repeater $inst] } {
        lappend repeaters $inst
      } else {
        set cone($inst) 1
      }
    }
  }
  foreach inst $repeaters {
    set between($inst) 1
  }
  set added 1
  while { $added } {
    set added 0
    foreach inst $repeaters {
      if { [info exists cone($inst)] } {
        continue
      }
      foreach out [$inst getITerms] {
        if { ![$out isOutputSignal] || [$out getNet] == "NULL" } {
          continue
        }
        foreach term [[$out getNet] getITerms] {
          if { [$term isInputSignal] && [info exists cone([$term getInst])] } {
            set cone($inst) 1
            set added 1
            break
          }
        }
      }
    }
  }
  if { [llength $starts] == 0 || [llength $ends] == 0 || [array size cone] == 0 } {
    utl::error FLW 968 "The select cone has [llength $starts] start registers, [llength $ends] end registers\
      and [array size cone] cells."
  }
  return [array names cone]
}

# Cells of the select cone that a stage made or moved out join its region, at the nearest
# point of it, so that the legalizer does not pull them across the die
proc join_select_cone { { candidates {} } } {
  source $::env(LEVERET_SELECT_CONE)
  set group [[ord::get_db_block] findGroup $select_region]
  if { $group == "NULL" } {
    utl::error FLW 969 "No group $select_region for the select cone."
  }
  set boxes [rule_boxes [$group getRegion]]
  set cells [select_cone_cells $select_start $select_end]
  if { [llength $candidates] } {
    set wanted {}
    foreach inst $candidates {
      dict set wanted $inst 1
    }
    set chosen {}
    foreach inst $cells {
      if { [dict exists $wanted $inst] } {
        lappend chosen $inst
      }
    }
    set cells $chosen
  }
  set joined 0
  foreach inst $cells {
    if { [$inst getGroup] == $group || [$inst isFixed] } {
      continue
    }
    if { [$inst getGroup] != "NULL" } {
      [$inst getGroup] removeInst $inst
    }
    $group addInst $inst
    set point [rule_center $inst]
    if { ![rule_inside $point $boxes] } {
      rule_move $inst [rule_clamp $point $boxes]
    }
    incr joined
  }
  utl::info FLW 973 "Select cone: [llength $cells] cells, $joined joined region $select_region."
}

# A signal repeater (a buffer or an inverter) whose loads all lie in one of the named regions
# moves to the median of its loads, inside the region, and joins it. Synthesis builds the key
# and table-write trees from inverters as much as from buffers. Joining alone would leave it at the region's edge
# nearest to where it stood. The pass repeats, so that a tree whose loads lie in the region
# moves in level by level. Clock nets are left to the clock tree. Repair gives a new buffer
# its driver's group, such as a port station's, so a repeater whose group holds none of its
# loads counts as free.
proc move_repeaters_to_loads { labels { candidates {} } } {
  set block [ord::get_db_block]
  set regions {}
  foreach label $labels {
    set group [$block findGroup $label]
    if { $group == "NULL" } {
      utl::error FLW 974 "No group $label for the repeater rule."
    }
    lappend regions [list $group [rule_boxes [$group getRegion]]]
  }

  set buffer_masters [dict create]
  set moved 0
  set passes 0
  set insts [expr { [llength $candidates] ? $candidates : [$block getInsts] }]
  while { 1 } {
    set moved_now 0
    foreach inst $insts {
      if { [$inst isFixed] || ![$inst isPlaced] } {
        continue
      }
      set master [$inst getMaster]
      if { ![dict exists $buffer_masters [$master getName]] } {
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        dict set buffer_masters [$master getName] \
          [expr { $cell != "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) }]
      }
      if { ![dict get $buffer_masters [$master getName]] } {
        continue
      }

      set output "NULL"
      set clock 0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
          set clock 1
        }
        if { [$term isOutputSignal] } {
          set output $net
        }
      }
      if { $clock || $output == "NULL" || [llength [$output getBTerms]] > 0 } {
        continue
      }
      set loads {}
      foreach term [$output getITerms] {
        if { [$term getInst] == $inst || ![$term isInputSignal] } {
          continue
        }
        if { [[$term getMTerm] getSigType] == "CLOCK" } {
          set clock 1
        }
        lappend loads [$term getInst]
      }
      if { $clock || [llength $loads] == 0 } {
        continue
      }
      set own [$inst getGroup]
      if { $own != "NULL" } {
        set holds 0
        foreach load $loads {
          if { [$load getGroup] == $own } {
            set holds 1
          }
        }
        if { $holds } {
          continue
        }
      }

      foreach entry $regions {
        lassign $entry group boxes
        if { $own == $group } {
          continue
        }
        set xs {}
        set ys {}
        foreach load $loads {
          set point [rule_center $load]
          if { [$load getGroup] != $group && ![rule_inside $point $boxes] } {
            break
          }
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
        if { [llength $xs] < [llength $loads] } {
          continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set middle [expr { [llength $xs] / 2 }]
        rule_move $inst [rule_clamp [list [lindex $xs $middle] [lindex $ys $middle]] $boxes]
        if { $own != "NULL" } {
          $own removeInst $inst
        }
        $group addInst $inst
        incr moved_now
        break
      }
    }
    incr passes
    incr moved $moved_now
    if { $moved_now == 0 } {
      break
    }
  }
  utl::info FLW 975 "$moved repeaters moved among their loads in [join $labels {, }] in $passes passes."
}

# The rules that the outline file turns on, for every cell or for the given new cells.
# Gives 1 where a rule is on.
proc apply_region_rules { { candidates {} } } {
  set rules 0
  if { [info exists ::env(LEVERET_SELECT_CONE)] && $::env(LEVERET_SELECT_CONE) != "" } {
    join_select_cone $candidates
    set rules 1
  }
  if { [info exists ::env(LEVERET_LOAD_REGIONS)] && $::env(LEVERET_LOAD_REGIONS) != "" } {
    move_repeaters_to_loads $::env(LEVERET_LOAD_REGIONS) $candidates
    set rules 1
  }
  return $rules
}
