# Worst slack through each net that the metal-only change routed, one corner a session,
# on sign-off's parasitics, with the net's routed wire by layer

source $::env(FLOW_DIR)/libraries.tcl
read_corner_libraries $::env(CORNER_NAME)
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set check $::env(PATH_CHECK)
set block [ord::get_db_block]
set names [split [string trim [read [open $::env(ECO_NETS)]]] "\n"]
set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER_NAME), $check slack in ps through each changed net, wire in um by layer"

set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set units [$block getDbUnitsPerMicron]
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "changed net $name is not in the layout"
  }
  set lengths [dict create]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { ![$shape isVia] } {
        set box [$shape getBox]
        set length [expr { max([$box dx], [$box dy]) / double($units) }]
        dict set lengths [[$shape getTechLayer] getName] \
            [expr { [dict exists $lengths [[$shape getTechLayer] getName]] ? [dict get $lengths [[$shape getTechLayer] getName]] + $length : $length }]
      }
    }
  }
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend layers [format "%s %.1f" $layer [dict get $lengths $layer]]
  }

  # Tie nets carry no timed path
  set paths [find_timing_paths -through [get_nets -quiet $name] -path_delay $check -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts $out [format "%-24s %8s  %-40s  %s" $name "-" "no timed path" [join $layers ", "]]
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-24s %8.1f  %s -> %s  %s" $name [get_property $path slack] $start $end [join $layers ", "]]
}
close $out
