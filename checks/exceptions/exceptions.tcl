# Timer session of exceptions.py: the endpoints that each path exception of one mode reaches

foreach library $::env(EXCEPTIONS_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(EXCEPTIONS_NETLIST)
link_design $::env(EXCEPTIONS_TOP)

# Record the exceptions instead of applying them, so that the paths under each stay visible
set exceptions {}
foreach command {set_max_delay set_false_path set_multicycle_path set_min_delay} {
  rename $command ::exceptions_original_$command
  proc $command { args } "lappend ::exceptions \[list $command \$args\]"
}
cd $::env(EXCEPTIONS_ROOT)
read_sdc $::env(EXCEPTIONS_SDC)

# The timer passes no clock edge through a clock gate whose test enable is held at 1, which would
# leave every gated register of the shift mode unclocked. Each gate is opened through its enable
# input instead, so that the gated registers are reached as the sign-off timer reaches them.
set held_open {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
  set test_enable [get_pins -of_objects $gate -filter "direction == input && name == SE"]
  if { [sta::pin_sim_logic_value $test_enable] eq "1" } {
    lappend held_open $test_enable
  }
}
if { [llength $held_open] > 0 } {
  suppress_msg 1521
  set_case_analysis 0 $held_open
}

proc option_value { arguments name } {
  set at [lsearch -exact $arguments $name]
  if { $at < 0 } {
    return {}
  }
  return [lindex $arguments [expr { $at + 1 }]]
}

set out [open $::env(EXCEPTIONS_OUT) w]
set index 0
foreach exception $exceptions {
  lassign $exception command arguments
  set checks {max min}
  if { "-setup" in $arguments } {
    set checks {max}
  } elseif { "-hold" in $arguments } {
    set checks {min}
  } elseif { $command eq "set_max_delay" } {
    set checks {max}
  } elseif { $command eq "set_min_delay" } {
    set checks {min}
  }
  set selection {}
  foreach name {-to -through} {
    set objects [option_value $arguments $name]
    if { $objects ne {} } {
      lappend selection $name $objects
    }
  }

  # Start points in groups of one register name, with the bit and instance indices taken out
  set starts [dict create]
  foreach object [option_value $arguments -from] {
    if { [catch { get_full_name $object } name] } {
      set name [get_name $object]
    }
    set group [regsub -all {\[[0-9]+\]} [regsub {\$_.*$} $name {}] {[*]}]
    dict lappend starts $group $object
  }
  if { [dict size $starts] == 0 } {
    dict set starts any {}
  }

  puts $out "exception\t$index\t$command\t[join $checks ,]"
  foreach check $checks {
    set total 0
    dict for { group objects } $starts {
      set from {}
      if { $objects ne {} } {
        set from [list -from $objects]
      }
      set paths [find_timing_paths {*}$from {*}$selection -path_delay $check -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach path $paths {
        puts $out "endpoint\t$index\t$check\t$group\t[get_full_name [$path pin]]"
      }
      incr total [llength $paths]
    }
    puts $out "count\t$index\t$check\t$total"
  }
  incr index
}
puts $out "end\t$index"
close $out
