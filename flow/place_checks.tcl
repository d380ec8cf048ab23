# Placement checks: constraints, macros and supplies

source $::env(FLOW_DIR)/libraries.tcl
read_corner_libraries SS
read_db $::env(LAYOUT_ODB)

set report $::env(REPORT_DIR)
set failures {}

proc first_few { items } {
  set text [join [lrange $items 0 4] ", "]
  if { [llength $items] > 5 } {
    append text ", ..."
  }
  return $text
}

# Constraints that match nothing

# The timer only warns about an empty query, so every object query of the SDC is
# checked as it runs. An empty answer without -quiet counts as a miss.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set ::unmatched {}
foreach command $queries {
  rename ::$command ::${command}_unchecked
  proc ::$command { args } [string map [list QUERY $command] {
    set found [QUERY_unchecked {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(LAYOUT_SDC)
foreach command $queries {
  rename ::$command {}
  rename ::${command}_unchecked ::$command
}
if { [llength $::unmatched] > 0 } {
  lappend failures "[llength $::unmatched] constraint queries match nothing: [first_few $::unmatched]"
}

# Unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $report/place_unconstrained.rpt
set endpoints {}
set file [open $report/place_unconstrained.rpt]
foreach line [split [read $file] "\n"] {
  if { [regexp {^\s+(\S+)} $line -> name] } {
    lappend endpoints $name
  }
}
close $file
if { [llength $endpoints] > 0 } {
  lappend failures "[llength $endpoints] unconstrained endpoints: [first_few $endpoints]"
}

# Legal placement
if { [catch { check_placement -verbose -report_file_name $report/place_legality.rpt } message] } {
  lappend failures "illegal placement: $message"
}

# Macros: fixed, inside the core, on the manufacturing grid and the row grid
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set bad_macros {}
set macros 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr macros
  set name [$inst getName]
  set bbox [$inst getBBox]
  lassign [$inst getLocation] x y
  if { ![$inst isFixed] } {
    lappend bad_macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$bbox xMin] < [$core xMin] || [$bbox yMin] < [$core yMin] || [$bbox xMax] > [$core xMax]
       || [$bbox yMax] > [$core yMax] } {
    lappend bad_macros "$name reaches outside the core"
  }
  if { $x % $grid || $y % $grid } {
    lappend bad_macros "$name at ($x, $y) is off the manufacturing grid"
  }
  if { ($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height } {
    lappend bad_macros "$name at ($x, $y) is off the site and row grid"
  }
}
if { $macros == 0 } {
  lappend failures "no macros in the design"
}
if { [llength $bad_macros] > 0 } {
  lappend failures "[llength $bad_macros] illegal macros: [first_few $bad_macros]"
}

# Supplies: every supply pin on a net, every supply net joined up
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $floating] > 0 } {
  lappend failures "[llength $floating] unconnected supply pins: [first_few $floating]"
}
foreach net {VDD VSS} {
  if { [$block findNet $net] == "NULL" } {
    lappend failures "no supply net $net"
  } elseif { [catch { check_power_grid -net $net -error_file $report/place_grid_$net.rpt } message] } {
    lappend failures "supply net $net is not joined up: $message"
  }
}

foreach failure $failures {
  puts "place check: FAIL $failure"
}
if { [llength $failures] > 0 } {
  utl::error FLW 961 "[llength $failures] placement checks failed."
}
puts "place check: PASS ($macros macros, [llength [$block getInsts]] instances)"
