# Bus segment nets and their pins in a layout database, for flow/trace.py
read_db $::env(TRACE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(TRACE_REPORT) w]
puts $report "UNITS [$block getDbUnitsPerMicron]"

# Instances by flat name, with hierarchy written with dots as the bus check writes it
proc plain_name {inst} {
  return [string map {\\ "" / .} [$inst getName]]
}

set instances {}
foreach inst [$block getInsts] {
  lappend instances [list [plain_name $inst] $inst]
}

proc matching {pattern} {
  set found {}
  foreach item $::instances {
    if {[regexp -- $pattern [lindex $item 0]]} {
      lappend found [lindex $item 1]
    }
  }
  return $found
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Nets reached from the start outputs and from the end D pins, through logic only, as
# checks/bus_slack.tcl reaches them
proc reached_nets {instances forward} {
  set seen [dict create]
  set work {}
  foreach inst $instances {
    foreach term [$inst getITerms] {
      set seed [expr {$forward ? [$term isOutputSignal] : [[$term getMTerm] getName] eq "D"}]
      if {$seed && [$term getNet] ne "NULL"} {
        lappend work [$term getNet]
      }
    }
  }
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![is_logic $inst]} {
        continue
      }
      if {$forward ? [$term isInputSignal] : [$term isOutputSignal]} {
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend work [$other getNet]
          }
        }
      }
    }
  }
  return $seen
}

# Segments: one line each, name, start pattern and end pattern, separated by tabs
set wanted [dict create]
set source [open $::env(TRACE_SEGMENTS)]
set index 0
while {[gets $source line] >= 0} {
  lassign [split $line \t] name start_pattern end_pattern
  if {$end_pattern eq ""} {
    error "cannot read the segment line: $line"
  }
  set starts [matching $start_pattern]
  set ends [matching $end_pattern]
  set backward [reached_nets $ends 0]
  set nets {}
  dict for {net _} [reached_nets $starts 1] {
    if {[dict exists $backward $net]} {
      lappend nets $net
      dict set wanted $net 1
    }
  }
  puts $report "SEGMENT $index [llength $starts] [llength $ends] [llength $nets] $name"
  foreach net $nets {
    puts $report "MEMBER $index [string map {\\ ""} [$net getName]]"
  }
  incr index
}
close $source

# Further nets by name, such as those over a congested GCell edge
if {[info exists ::env(TRACE_NETS)] && $::env(TRACE_NETS) ne ""} {
  set source [open $::env(TRACE_NETS)]
  while {[gets $source name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name in $::env(TRACE_ODB)"
    }
    dict set wanted $net 1
  }
  close $source
}

# Every pin of the wanted nets, at the centre of its shapes
dict for {net _} $wanted {
  set name [string map {\\ ""} [$net getName]]
  puts $report "NET $name [$net getSigType]"
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      lassign [[$term getInst] getLocation] x y
    }
    set inst [$term getInst]
    puts $report [format "PIN %s %s %s %s %s %.3f %.3f" $name [plain_name $inst] [[$inst getMaster] getName] \
                    [[$term getMTerm] getName] [$term getIoType] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    puts $report [format "PIN %s %s PORT %s %s %.3f %.3f" $name [$term getName] [$term getName] [$term getIoType] \
                    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

# Placed logic cells with their boxes, leaving out fill, decaps, taps and macros
if {[info exists ::env(TRACE_CELLS)] && $::env(TRACE_CELLS) ne ""} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set box [$inst getBBox]
    puts $report [format "CELL %s %s %.3f %.3f %.3f %.3f" [plain_name $inst] [$master getName] \
                    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
puts $report "DONE"
close $report
