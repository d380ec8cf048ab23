# Before global route: region upkeep, clock trunks routed first

source $::env(FLOW_DIR)/region_wrap.tcl

# With ring_clk built on its own, global route gave clk's second-level trunk a detour of
# 14 um around the middle line, where signal nets took its track, and every clk register
# arrived 2 to 7 ps later. An outline file that sets clock_trunk_levels gives the nets of
# each named clock's first levels a length bound from the span of their pins, so that they
# are routed first and give way last.
if { ![info exists ::env(LEVERET_CLOCK_TRUNK_LEVELS)] || $::env(LEVERET_CLOCK_TRUNK_LEVELS) eq "" } {
  return
}
if { ![info exists ::env(PNR_NET_LENGTH_TCL)] || $::env(PNR_NET_LENGTH_TCL) eq "" } {
  utl::error FLW 988 "No hook (PNR_NET_LENGTH_TCL) for the clock trunks of $::env(LEVERET_CLOCK_TRUNK_LEVELS)."
}

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set ::net_length_bounds {}
foreach { clock levels } $::env(LEVERET_CLOCK_TRUNK_LEVELS) {
  set port [$block findBTerm $clock]
  if { $port eq "NULL" } {
    utl::error FLW 989 "No clock port $clock for its trunk."
  }
  set queue [list [list [$port getNet] 0]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry net level
    if { $level > $levels } {
      continue
    }

    # Bound: the pins' half perimeter, with 10 um for the ways into pins
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      if { !$found } {
        lassign [[$term getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    foreach pin [$net getBTerms] {
      set box [$pin getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu }]
    lappend ::net_length_bounds [$net getName] [format %.1f [expr { $span + 10 }]]

    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { [$term isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [list [$output getNet] [expr { $level + 1 }]]
        }
      }
    }
  }
}
source $::env(PNR_NET_LENGTH_TCL)
utl::info FLW 990 "[expr { [llength $::net_length_bounds] / 2 }] clock trunk nets routed first: $::net_length_bounds"
