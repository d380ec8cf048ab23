# Pin edges by port prefix

proc ports_with_prefix { prefix } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $prefix* [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return $names
}

source $::env(FLOORPLAN_PINS)
