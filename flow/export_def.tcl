# Database to DEF and netlist, for the picture, the placement check, the early sign-off run
# and the equivalence check
read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)

# Taps and end caps have no signal pins and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] != "POWER" && [$mterm getSigType] != "GROUND" } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LAYOUT_VERILOG)
