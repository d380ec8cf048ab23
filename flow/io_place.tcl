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

# Every grade drops into release 1.0's slot, so each pin takes the place, layer and size
# that it had there. The area-reduced derivative keeps release 1.0's order and spacing
# along each edge, moved to its own floorplan. Pins placed this way stay where they are,
# and only a port that release 1.0 lacked would be placed on its edge by the constraints
# above.
source $::env(LEVERET_PIN_PLACES)
