# Before the clock tree: macros off it, clock gates sized up

source $::env(FLOW_DIR)/region_wrap.tcl

# The tree builder would give the macros a tree of their own, clocked well before the
# flops around them, so their clock pins wait off the net until the register tree stands.
# An outline that sets macro_drivers to tree gives each macro its driver now instead, so
# that the builder counts the driver's input in the net that takes it and balances the
# macro behind it like the flops.
source $::env(FLOW_DIR)/macro_drivers.tcl
set ::macro_clock_pins {}
set ::macro_drivers_in_tree [expr { [info exists ::env(LEVERET_MACRO_DRIVERS)] && $::env(LEVERET_MACRO_DRIVERS) == "tree" }]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set iterm [$inst findITerm clk]
    if { $::macro_drivers_in_tree } {
      add_macro_driver $iterm [$iterm getNet] $index
      incr index
    } else {
      lappend ::macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
if { $::macro_drivers_in_tree } {
  utl::info FLW 959 "$index macro clock pins on drivers of their own, ahead of the tree."
} else {
  utl::info FLW 951 "[llength $::macro_clock_pins] macro clock pins taken off the tree."
}

# Region members

# The tree builder keeps its new buffers out of every region that has members, so the
# leaves of the root table and the slices stood in the free lane, up to 54 um from their
# flops. The groups are emptied for the build and filled again before its legalization.
set ::region_members {}
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    lappend ::region_members $group $inst
    $group removeInst $inst
  }
}
utl::info FLW 955 "[expr { [llength $::region_members] / 2 }] cells taken out of their regions for the tree."

# Clock gates

# The wrappers' ICGx1 cannot drive its station, so the tree builder hangs a buffer tree of
# three levels under each gate and clocks the gate itself up to 300 ps ahead of the other
# registers. Behind ICGx4 the gated branches are one level shorter.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "ICGx1_ASAP7_75t_R" } {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 953 "$gates clock gates sized up to ICGx4."
