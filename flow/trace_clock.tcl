# One clock's tree in a layout database, net by net and sink by sink, for flow/trace_clock.py

source $::env(FLOW_DIR)/libraries.tcl
read_corner_libraries $::env(TRACE_CORNER)
read_db $::env(TRACE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

read_corner_sdc $::env(TRACE_SDC) $::env(TRACE_REPORT)
set_propagated_clock [all_clocks]

# Routed parasitics where the build has them, placement estimates before routing
if {[info exists ::env(TRACE_SPEF)] && $::env(TRACE_SPEF) ne ""} {
  read_spef $::env(TRACE_SPEF)
} else {
  source $::env(FLOW_DIR)/wire_rc.tcl
  estimate_parasitics -placement
}

proc plain_name { object } {
  return [string map {\\ ""} [$object getName]]
}

proc arrival_of { pin_name } {
  with_output_to_variable text [list report_arrival -digits 2 $pin_name]
  if {[regexp {\(\S+ \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    return [format "%.2f %.2f" $early $late]
  }
  return "- -"
}

proc net_capacitance { net_name } {
  with_output_to_variable text [list report_net $net_name]
  if {[regexp {Pin capacitance: ([0-9.]+)} $text -> pins] && [regexp {Wire capacitance: ([0-9.]+)} $text -> wires]} {
    return "$pins $wires"
  }
  error "no capacitance for net $net_name"
}

proc pin_capacitance { master_name pin_name } {
  global pin_capacitances
  set key $master_name/$pin_name
  if {![info exists pin_capacitances($key)]} {
    set pin_capacitances($key) [format "%.3f" [get_property [get_lib_pins $key] capacitance]]
  }
  return $pin_capacitances($key)
}

proc slew_of { pin_name } {
  set pin [get_pins $pin_name]
  return [format "%.2f" [get_property $pin slew_max_rise]]
}

set report [open $::env(TRACE_REPORT) w]
set clock_name $::env(TRACE_CLOCK)
set port [$block findBTerm $clock_name]
if {$port eq "NULL"} {
  error "no clock port $clock_name in $::env(TRACE_ODB)"
}
puts $report "CLOCK $clock_name [get_property [get_clocks $clock_name] period]"

# Walk from the port through buffers, inverters and clock gates. Level 0 is the port's
# net; a net's level is the count of cells between the port and its driver.
set queue [list [list [$port getNet] 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net level
  set name [plain_name $net]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? -1 : [$wire getLength] / $dbu}]
  set driver "PORT"
  set driver_master "PORT"
  set driver_x 0
  set driver_y 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      set driver [plain_name $inst]
      set driver_master [[$inst getMaster] getName]
      lassign [$inst getLocation] driver_x driver_y
    }
  }
  set loads [expr {[llength [$net getITerms]] - ($driver eq "PORT" ? 0 : 1)}]
  puts $report [format "NET %s %d %s %s %.3f %.3f %d %.3f %s" $name $level $driver $driver_master \
                  [expr {$driver_x / $dbu}] [expr {$driver_y / $dbu}] $loads $length [net_capacitance [$net getName]]]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin_name "[plain_name $inst]/[[$term getMTerm] getName]"
    lassign [$term getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    set output "NULL"
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output $other
      }
    }
    set is_tree [expr {[regexp {^(BUF|INV|ICG|CKINV)} $master_name] && $output ne "NULL"}]
    if {[$master isBlock]} {
      set kind MACRO
    } elseif {$is_tree && [string match ICG* $master_name] && [[$term getMTerm] getName] ne "CLK"} {
      set kind DATA
    } elseif {$is_tree} {
      set kind TREE
    } elseif {[$master isSequential]} {
      set kind SINK
    } else {
      set kind DATA
    }
    puts $report [format "LOAD %s %s %s %s %.3f %.3f %s %s %s" $name $kind $pin_name $master_name \
                    [expr {$x / $dbu}] [expr {$y / $dbu}] [arrival_of $pin_name] [slew_of $pin_name] \
                    [pin_capacitance $master_name [[$term getMTerm] getName]]]
    if {$kind eq "TREE"} {
      lappend queue [list [$output getNet] [expr {$level + 1}]]
    }
  }
}
puts $report "DONE"
close $report
