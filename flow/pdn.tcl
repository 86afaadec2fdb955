# ==============================================================
# pdn.tcl  Power grid from rails to bumps, and early IR
# ==============================================================

source flow/setup.tcl

read_db build/scan/$design.odb
read_sdc constraints/flow.sdc
set_parasitics

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ==============================================================
# Nets
# ==============================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================
# Core grid
# ==============================================================

# M5 and M6 as in the kit's grid. M5 also runs over the macros, where
# the macro grid below drops vias to their M4 supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset 1.0
# M8 and M9 carry the bump current across the die, so each rail takes a
# third of both: 2.0 um, the kit's widest strap, at 6 um pitch.
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays from M6 up stand closer than the deck's cut
# spacing, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================
# Macro grid
# ==============================================================

define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros \
    -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ==============================================================
# Checks
# ==============================================================

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

file mkdir build/pdn
write_db build/pdn/$design.odb
