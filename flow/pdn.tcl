# Power grid: rails on M1 and M2, straps on M5 and M6, a mesh on M8 and M9 joined through M7

# Each rail carries about 205 mA at TT (143 mW), 86 mA of it in the 24 macros, which draw
# 10 uA/um2 (3.6 mA over 16.7 x 21.6 um). A strap fed at both ends of a span L and loaded
# evenly drops r * i * L^2 / 8. With M7, M8 and M9 at a 21.6 um pitch, an M7 strap took
# 0.22 mA/um over 21.6 um spans at 0.74 ohm/um, about 9 mV of the 21 mV that 3% allows,
# and M6 and M8 added 4 and 3 mV (3.8% in all, worst at the macros). At a 10.8 um pitch
# on M7, M8 and M9 each of these falls by four to eight times, and the grid drops 1.2%.
# M7 keeps about 85% of its tracks for the buses. Twice the M5 straps over each macro
# halve the current through each V4 and V5 stack into its M4 stripes.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed from the M9 pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the deck's cut spacing, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: their supplies are horizontal M4 stripes, which M6 cannot reach, so vertical
# M5 straps cross each macro and drop V4 onto the stripes, starting half a pitch in.
# An outline with a taller macro of the same power sets a wider pitch in floorplan.mk, so
# that each strap still carries about the same current per um of its length.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_strap_pitch 2.16
if { [info exists ::env(LEVERET_MACRO_STRAP_PITCH)] } {
  set macro_strap_pitch $::env(LEVERET_MACRO_STRAP_PITCH)
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch \
  -offset [expr { $macro_strap_pitch / 2 }]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
