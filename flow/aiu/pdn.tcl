# aiu power grid: rails on M1 and M2, straps from M5 to M9, partitions joined from M7

source flow/common.tcl
set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb
read_sdc $::env(SDC)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The supply enters at bumps over the M9 straps. M8 and M9 are wide and 20 um apart to keep the
# top's drop under its 1.5% share; M7 runs over the partitions and feeds their M6 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules,
# so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
define_pdn_grid -name partitions -macro -cells aiu_chan -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# join memories
# Their supply pins are M4 bars, reached from the M5 straps that cross them.
define_pdn_grid -name memories -macro -cells {fakeram7_64x256 fakeram_256x64} -halo 2 -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
global_connect

save_stage $build 3_pdn
