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

# Worst path to each endpoint of each segment, and the nets it crosses
set index 0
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
      if {[regexp {/S[IE]$} $to]} {
        continue
      }
      foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne ""} {
          puts "NET $index [get_full_name $net]"
        }
      }
    }
  }
  incr index
}
puts "SESSION DONE"
