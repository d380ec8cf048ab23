# Clock trees built again on their own

# The tree builder gives every clock one leaf aim, and a clock-path transition limit on one
# clock becomes the aim of all of them. The aim that the root table's entry leaves need on
# clk put ring_clk's tree three levels deeper, so a clock that the outline file names here
# is built a second time alone, with the builder's own aim for it and every other clock's
# nets left out of the build and standing as they are.
if { ![info exists ::env(LEVERET_OWN_CLOCK_TREES)] || $::env(LEVERET_OWN_CLOCK_TREES) eq "" } {
  return
}
if { ![info exists ::env(PNR_OWN_TREE_TCL)] || $::env(PNR_OWN_TREE_TCL) eq "" } {
  utl::error FLW 984 "No hook (PNR_OWN_TREE_TCL) to build the trees of $::env(LEVERET_OWN_CLOCK_TREES)."
}

# Nets of a clock network: from the port through buffers, inverters and clock gates
proc clock_network_nets { port_name } {
  set port [[ord::get_db_block] findBTerm $port_name]
  if { $port eq "NULL" } {
    utl::error FLW 985 "No clock port $port_name."
  }
  set nets {}
  set queue [list [$port getNet]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    lappend nets $net
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^(BUF|INV|ICG)} $master] } {
        continue
      }
      if { [string match ICG* $master] && [[$term getMTerm] getName] ne "CLK" } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc tree_cells { port_name } {
  set cells {}
  foreach net [clock_network_nets $port_name] {
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        lappend cells [$term getInst]
      }
    }
  }
  return $cells
}

set block [ord::get_db_block]
foreach clock $::env(LEVERET_OWN_CLOCK_TREES) {
  # Other clocks' nets are left out, and their cells held, since the builder would size them
  # for the new loads otherwise
  set ::own_tree_skip_nets {}
  set held {}
  foreach other [all_clocks] {
    set name [get_property $other name]
    if { $name eq $clock } {
      continue
    }
    foreach net [clock_network_nets $name] {
      lappend ::own_tree_skip_nets [$net getName]
    }
    foreach inst [tree_cells $name] {
      if { ![$inst isDoNotTouch] } {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }

  # The builder keeps new buffers out of regions with members, as in the shared build. The
  # members come back before legalization, less the old tree's buffers, which the build
  # removes and whose names it may give to new ones.
  set old_buffers [dict create]
  foreach inst [tree_cells $clock] {
    if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      dict set old_buffers [$inst getName] 1
    }
  }
  set members {}
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      if { ![dict exists $old_buffers [$inst getName]] } {
        lappend members $group [$inst getName]
      }
      $group removeInst $inst
    }
  }

  source $::env(PNR_OWN_TREE_TCL)

  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set ::region_members {}
  foreach { group inst_name } $members {
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      utl::error FLW 987 "$inst_name of group [$group getName] is gone after the tree build."
    }
    lappend ::region_members $group $inst
  }
  detailed_placement

  set new_buffers 0
  foreach inst [tree_cells $clock] {
    if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      incr new_buffers
    }
  }
  utl::info FLW 986 "$clock built again on its own: [dict size $old_buffers] tree buffers before, $new_buffers after,\
      [llength $::own_tree_skip_nets] nets and [llength $held] cells of other clocks left as they stand."
}
