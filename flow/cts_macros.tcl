# Before the clock tree: take the macros off it

source $::env(FLOW_DIR)/region_wrap.tcl

# The tree builder would give the macros a tree of their own, clocked well before the
# flops around them, so their clock pins wait off the net until the register tree stands.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_128x64" } {
    set iterm [$inst findITerm clk]
    lappend ::macro_clock_pins $iterm
    $iterm disconnect
  }
}
utl::info FLW 951 "[llength $::macro_clock_pins] macro clock pins taken off the tree."
