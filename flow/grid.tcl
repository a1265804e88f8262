# Power grid: rails, a mesh up to M9 over the whole strip, M5 to M7 straps over the macros
source flow/setup.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Supply pins are made on M9, where the chip's bumps land. M8 and M9 carry
# no signals, so their fine pitch costs no routing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing, so the
# cuts are spread out on these two connections.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The macros' supply pins are M4 bars across their width. M5 straps cross
# them, and M6 and M7 straps over each macro take the current up to the M8
# mesh, since a slice's segment store draws about 4.5 mW from 8 by 28 um.
define_pdn_grid -name srams -macro -cells $macro_masters -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
# The V6 cuts of a macro grid stand closer than the core's, so they get a
# wider pitch across the strap as well.
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid srams -layers {M7 M8}

pdngen

# Cells are not on their rows before placement, so only the grid itself is
# checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_OUTPUT)
