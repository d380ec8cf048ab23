# Timer session of bus_slack.py, which passes its settings in the environment
set platform $::env(BUS_PLATFORM)
set design $::env(BUS_DESIGN)

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $::env(BUS_MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach library $::env(BUS_LIBRARIES) {
  read_liberty $library
}

# Design
if {[string match *.def $design]} {
  read_def $design
} else {
  read_verilog $design
  link_design $::env(BUS_TOP)
}

# Constraints. Once the clock tree is built, the SDC's port budgets follow it.
if {$::env(BUS_PROPAGATED)} {
  set ::clock_tree_built 1
}
cd $::env(BUS_ROOT)
read_sdc $::env(BUS_SDC)
if {$::env(BUS_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# Parasitics
switch $::env(BUS_PARASITICS) {
  spef {
    read_spef $::env(BUS_SPEF)
  }
  extract {
    # The timer sees the extracted wires only once they are read back as SPEF
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(BUS_WORKDIR)/extracted.spef
    read_spef $::env(BUS_WORKDIR)/extracted.spef
  }
  placement {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
}
puts "UNIT [sta::unit_scale time]"

# Registers by flat name, with hierarchy written with dots
set names {}
foreach cell [get_cells *] {
  lappend names [list [string map {\\ "" / .} [get_full_name $cell]] $cell]
}

proc matching {pattern} {
  set found {}
  foreach item $::names {
    if {[regexp -- $pattern [lindex $item 0]]} {
      lappend found [lindex $item 1]
    }
  }
  return $found
}

# The same registers in the layout database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [file normalize [info script]]] bus_nets.tcl]

# Span of a net over the origins of the cells it connects, as the layer hook measures it
proc net_span {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return 0
  }
  return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                 + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($::dbu)}]
}

proc station {index side instances} {
  if {![llength $instances]} {
    puts "STATION $index $side 0 - - - -"
    return
  }
  set xs {}
  set ys {}
  foreach inst $instances {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  puts [format "STATION %d %s %d %.2f %.2f %.2f %.2f" $index $side [llength $instances] \
          [expr {[tcl::mathfunc::min {*}$xs] / double($::dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($::dbu)}] \
          [expr {[tcl::mathfunc::max {*}$xs] / double($::dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($::dbu)}]]
}

proc sequential_names {pattern} {
  set found {}
  foreach inst [matching_instances $pattern] {
    if {[[$inst getMaster] isSequential]} {
      lappend found [string map {\\ ""} [$inst getName]]
    }
  }
  return [lsort $found]
}

set layout [string match *.def $::env(BUS_DESIGN)]

# Worst path to each endpoint of each segment, the stations, and the nets between them
set index 0
set registers {}
foreach {start_pattern end_pattern} $::env(BUS_SEGMENTS) {
  set starts [matching $start_pattern]
  set ends [matching $end_pattern]
  puts "SEGMENT $index [llength $starts] [llength $ends]"
  if {[llength $starts] && [llength $ends]} {
    set paths [find_timing_paths -from $starts -to $ends -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      set to [get_full_name [get_property $path endpoint]]
      puts "PATH $index [get_property $path slack] [get_full_name [get_property $path startpoint]] $to"
    }
  }
  lappend registers [list [sequential_names $start_pattern] [sequential_names $end_pattern]]

  if {$layout} {
    set start_instances [matching_instances $start_pattern]
    set end_instances [matching_instances $end_pattern]
    station $index start $start_instances
    station $index end $end_instances
    set backward [reached_nets $end_instances 0]
    dict for {net _} [reached_nets $start_instances 1] {
      if {[dict exists $backward $net]} {
        puts [format "NET %d %s %.2f" $index [$net getName] [net_span $net]]
      }
    }
  }
  incr index
}

# Segments of the layer plan, known by the registers they run between
set plan 0
foreach {start_pattern end_pattern} $::env(BUS_PLAN) {
  set pair [list [sequential_names $start_pattern] [sequential_names $end_pattern]]
  set found {}
  for {set index 0} {$index < [llength $registers]} {incr index} {
    if {[llength [lindex $pair 0]] && [llength [lindex $pair 1]] && [lindex $registers $index] eq $pair} {
      lappend found $index
    }
  }
  puts "PLAN $plan [llength [lindex $pair 0]] [llength [lindex $pair 1]] [join $found ,]"
  incr plan
}
puts "SESSION DONE"
