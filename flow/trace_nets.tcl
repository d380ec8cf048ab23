# Bus segment nets and their pins in a layout database, for flow/trace.py
read_db $::env(TRACE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(TRACE_REPORT) w]
puts $report "UNITS [$block getDbUnitsPerMicron]"

# Segment nets as the bus check finds them
source [file join [file dirname [file dirname [file normalize [info script]]]] checks bus_nets.tcl]

# Segments: one line each, name, start pattern and end pattern, separated by tabs
set wanted [dict create]
set source [open $::env(TRACE_SEGMENTS)]
set index 0
while {[gets $source line] >= 0} {
  lassign [split $line \t] name start_pattern end_pattern
  if {$end_pattern eq ""} {
    error "cannot read the segment line: $line"
  }
  set starts [matching_instances $start_pattern]
  set ends [matching_instances $end_pattern]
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
