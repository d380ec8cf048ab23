# Bus segment nets in the layout database: instances by flat name, with hierarchy written
# with dots, and the nets that logic alone joins to a segment's start and end registers.
# The bus check and the layout traces both read a segment through these procs.
proc plain_name {inst} {
  return [string map {\\ "" / .} [$inst getName]]
}

set instances {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend instances [list [plain_name $inst] $inst]
}

proc matching_instances {pattern} {
  set found {}
  foreach item $::instances {
    if {[regexp -- $pattern [lindex $item 0]]} {
      lappend found [lindex $item 1]
    }
  }
  return $found
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Nets reached from the start outputs and from the end D pins, through logic only
proc reached_nets {instances forward} {
  set seen [dict create]
  set work {}
  foreach inst $instances {
    foreach term [$inst getITerms] {
      set seed [expr {$forward ? [$term isOutputSignal] : [[$term getMTerm] getName] eq "D"}]
      if {$seed && [$term getNet] ne "NULL"} {
        lappend work [$term getNet]
      }
    }
  }
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![is_logic $inst]} {
        continue
      }
      if {$forward ? [$term isInputSignal] : [$term isOutputSignal]} {
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend work [$other getNet]
          }
        }
      }
    }
  }
  return $seen
}
