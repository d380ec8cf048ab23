# Scan flop swap, run once the floorplan exists

# The kit's scan flop has no asynchronous reset, and the reset synchronizers must stay
# plain, so every DFFHQN outside them becomes the SDFH of the same drive and Vt. The
# odb swap refuses masters with other pins, so each flop is rebuilt under its own name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "No net scan_en to hang the scan enables on."
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {^u_(core|ring)_reset_sync[./]} [string map {\\ {}} $name]] } {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [[$iterm getMTerm] getSigType] != "POWER" && [[$iterm getMTerm] getSigType] != "GROUND" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if { $group != "NULL" } {
    $group addInst $scan_inst
  }
  incr swapped
}

utl::info FLW 902 "Scan swap: $swapped flops to SDFH, $kept synchronizer flops kept."
