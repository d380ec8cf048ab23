# Worst paths of one corner by path group, from the final database and sign-off's parasitics

source $::env(FLOW_DIR)/libraries.tcl
read_corner_libraries $::env(CORNER_NAME)
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Groups by the kind of start and end point
set macros [get_cells -filter "is_memory"]
set flops {}
foreach cell [all_registers -cells] {
  if { [lsearch -exact $macros $cell] < 0 } {
    lappend flops $cell
  }
}
group_path -name input_to_register -from [all_inputs] -to $flops
group_path -name register_to_register -from $flops -to $flops
group_path -name register_to_output -from $flops -to [all_outputs]
group_path -name into_macros -to $macros
group_path -name out_of_macros -from $macros

set check $::env(PATH_CHECK)
set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER_NAME), $check paths, slack in ps"
foreach group {input_to_register register_to_register register_to_output into_macros out_of_macros} {
  set paths [find_timing_paths -path_delay $check -path_group $group -group_path_count 5 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "path group $group has no $check paths"
  }
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%-22s %8.1f  %s -> %s" $group [get_property $path slack] $start $end]
  }
}
close $out
