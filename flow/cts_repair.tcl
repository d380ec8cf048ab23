# After the clock tree: macros onto it, port registers, constraints again, repair

source $::env(FLOW_DIR)/own_clock_trees.tcl

# Each macro is clocked from the leaf net of its own slice's read enable flop, which
# launches the address and enables into it. The leaf was sized for a few flops and cannot
# also drive the macros' 25 fF clock pins (a BUFx2 gave 0.48 ns of slew at SS, and one leaf
# can reach two slices), so every macro gets a driver of its own beside its clock pin.
# Feeding these from the net above the leaf put ten of them on one net across two columns,
# at 69 ps of slew at TT, so they hang on the leaf and clock the macro one buffer later.
set block [ord::get_db_block]
set index 0
set leaf_nets [dict create]
foreach iterm $::macro_clock_pins {
  set macro [$iterm getInst]
  regexp {^(g_slice\[[0-9]+\][./]u_slice[./])} [string map {\\ {}} [$macro getName]] -> slice
  set leaf "NULL"
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [string first $slice $name] == 0 && [string match stage4_read_q* [string range $name [string length $slice] end]] } {
      set leaf [[$inst findITerm CLK] getNet]
      break
    }
  }
  if { $leaf == "NULL" } {
    utl::error FLW 952 "No register clock net for [$macro getName]."
  }

  dict set leaf_nets [$leaf getName] $leaf
  add_macro_driver $iterm $leaf $index
  incr index
}

# The drivers add up to 10 fF to a leaf, which a BUFx3 drove with 84 ps of slew at TT, so
# the leaf's own driver is sized up too.
set strong [dict create BUF [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] INV [[ord::get_db] findMaster INVx11_ASAP7_75t_L]]
dict for { name leaf } $leaf_nets {
  foreach term [$leaf getITerms] {
    if { [$term isOutputSignal] } {
      set leaf_driver [$term getInst]
      set kind [string range [[$leaf_driver getMaster] getName] 0 2]
      if { ![dict exists $strong $kind] } {
        utl::error FLW 956 "Leaf $name is driven by [[$leaf_driver getMaster] getName], not a buffer or an inverter."
      }
      regexp {x([0-9]+)} [[$leaf_driver getMaster] getName] -> drive
      if { $drive < 11 } {
        $leaf_driver swapMaster [dict get $strong $kind]
      }
    }
  }
}
global_connect
if { !$::macro_drivers_in_tree } {
  utl::info FLW 957 "$index macro clock pins on drivers of their own, under [dict size $leaf_nets] leaves sized up."
}

source $::env(FLOW_DIR)/cts_ports.tcl

# The long bus nets get their planned layers ahead of repair, so that its estimates and
# the router both follow them.
source $::env(FLOW_DIR)/bus_layers.tcl

# The spare flops sit on leaves of their domain now, and are held like the other spares
set held 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
    incr held
  }
}
utl::info FLW 958 "$held spare flops held."

# Port budgets follow the built tree, so the constraints are read again with it.
set ::clock_tree_built 1
read_sdc $::env(LEVERET_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Repair adds hold buffers and stretches some short nets past the span that picks bus nets,
# so the layers are set again on the repaired netlist.
source $::env(FLOW_DIR)/bus_layers.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
