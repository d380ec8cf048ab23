# A macro's own clock driver, beside its clock pin

proc add_macro_driver { iterm feed index } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set dbu [$block getDbUnitsPerMicron]
  set macro [$iterm getInst]

  set driver [odb::dbInst_create $block $master macro_clock_driver_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  [$driver findITerm A] connect $feed
  [$driver findITerm Y] connect $net
  $iterm connect $net

  # In the first row past the halo, on the pin's side of the macro
  set pin [$iterm getBBox]
  set bbox [$macro getBBox]
  set halo [$macro getHalo]
  if { [$pin xMin] - [$bbox xMin] < [$bbox xMax] - [$pin xMax] } {
    set x [expr { [$bbox xMin] - [$halo xMin] - [$master getWidth] - $dbu / 10 }]
  } else {
    set x [expr { [$bbox xMax] + [$halo xMax] + $dbu / 10 }]
  }
  $driver setLocation $x [expr { [$pin yMin] - [$master getHeight] }]
  $driver setPlacementStatus PLACED
}
