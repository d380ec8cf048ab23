# Scan stitch by location after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc stitch_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Clock port behind a register, through clock gates and buffers
proc clock_port { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [stitch_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [regexp {^(CLK|A)$} [[$iterm getMTerm] getName]] } {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc output_net { inst pin name } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Registers by clock domain
set domain_flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { ![dict exists $domain_flops $port] } {
    utl::error FLW 921 "Scan flop [$inst getName] is clocked from '$port', not clk or ring_clk."
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $port [list $x $y $inst]
}

# Serpentine order over horizontal bands, so that each link is short
set band [expr { round(5.4 * $dbu) }]
proc serpentine { entries band } {
  set rows [dict create]
  foreach entry $entries {
    dict lappend rows [expr { [lindex $entry 1] / $band }] $entry
  }
  set order {}
  foreach row [lsort -integer [dict keys $rows]] {
    set direction [expr { $row % 2 ? "-decreasing" : "-increasing" }]
    foreach entry [lsort -integer $direction -index 0 [dict get $rows $row]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# Chains 0 to 6 split the core clock's registers, chain 7 holds the ring clock's
set core_order [serpentine [dict get $domain_flops clk] $band]
set ring_order [serpentine [dict get $domain_flops ring_clk] $band]
set chains {}
set count [llength $core_order]
for { set chain 0 } { $chain < 7 } { incr chain } {
  set first [expr { $chain * $count / 7 }]
  set last [expr { ($chain + 1) * $count / 7 - 1 }]
  lappend chains [lrange $core_order $first $last]
}
lappend chains $ring_order

# A chain that ends on a synchronizer's first stage would make that flop drive a port.
set stitched {}
foreach chain $chains {
  set end [expr { [llength $chain] - 1 }]
  while { $end > 0 && [string match *stage1_q* [[lindex $chain $end] getName]] } {
    incr end -1
  }
  set tail [lindex $chain $end]
  set chain [lreplace $chain $end $end]
  lappend chain $tail
  lappend stitched $chain
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach chain $stitched {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 922 "Ports scan_in\[$index\] and scan_out\[$index\] are needed for chain $index."
  }

  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block scan_in_$index]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN scan_link_[$inst getId]]
  }

  # scan_out was tied low until now: give the port a net of its own and drop an idle tie
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block scan_out_net_$index]
  $scan_out connect $out_net
  if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  utl::info FLW 923 "Scan chain $index: [llength $chain] flops, ends on [[lindex $chain end] getName]."
  incr index
}
