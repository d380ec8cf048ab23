# Port buffers kept out of repair

# Repair removes buffers across the whole design, and in the derivative it took away the
# buffer between rst_n and the reset synchronizer, which sign-off requires at every port.
# Where the outline file asks for it, the buffers that placement put at the ports are
# kept from here on.
if { [info exists ::env(LEVERET_KEEP_PORT_BUFFERS)] && $::env(LEVERET_KEEP_PORT_BUFFERS) } {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  utl::info FLW 942 "$kept port buffers are kept out of repair."
}
