# Power grid: M1 and M2 rails, M5 straps onto the macros' M4 pins, M6 and M7 straps up to the M8 and M9 mesh with M9 pins

source [file join [file dirname [info script]] load.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Each layer from M5 to M8 carries straps in its own direction, and every connection joins two
# neighbouring layers. A stack from M5 straight to M8 leaves an M6 pad across the M6 tracks at
# every crossing, which breaks the M6 width rule and cuts horizontal routing under each M8 strap.
# The M6 straps lie under the M8 straps. The V5, V6 and V7 arrays get the 78 nm cut pitch and
# the V8 arrays 114 nm, because pdngen's default pitch breaks the kit's cut spacing there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing [expr {3.2 - $::env(PDN_M6_WIDTH)}] \
  -pitch 10.8 -offset [expr {2.4 - $::env(PDN_M6_WIDTH) / 2}]
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_SPACING) \
  -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The macros have horizontal M4 supply pins across their whole area; M5 straps over each macro
# take them up to the core grid's M6 straps, which run on over the macros. The grid's halo is
# half the row cut, so the core straps still cross the rails of the rows next to a macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [expr {$::env(MACRO_HALO) / 2}]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_MACRO_M5_PITCH) -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch {0.078 0.078}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
