# Routing of the release 1.4 change alone: every net whose pins did not change keeps its
# wires exactly, and the changed nets are routed around them on M2 to M5

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef} {
  read_lef $lef_dir/$name
}
read_def $::env(ECO_EDITED_DEF)
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)

set changed {}
set net_list [open $::env(ECO_NETS)]
foreach name [split [string trim [read $net_list]] "\n"] {
  if { [$block findNet $name] == "NULL" } {
    utl::error FLW 970 "Metal ECO: changed net $name is not in the edited layout."
  }
  dict set changed $name 1
}
close $net_list

# The router may move wires of nets that it was not asked to route to make way. Every
# other net is made special in this scratch session, with its shapes copied box for box,
# so that it stands as an obstruction.
set held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      set box [$shape getBox]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          utl::error FLW 971 "Metal ECO: net [$net getName] holds a via that is not a technology via."
        }
        set origin_box [$via getBBox]
        odb::dbSBox_create $special $via [expr { [$box xMin] - [$origin_box xMin] }] \
            [expr { [$box yMin] - [$origin_box yMin] }] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info FLW 972 "Metal ECO: $held nets held as special wires, [dict size $changed] nets to route."

set_routing_layers -signal M2-M5
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $::env(ECO_DRC_REPORT) -verbose 1

write_def $::env(ECO_ROUTED_DEF)
