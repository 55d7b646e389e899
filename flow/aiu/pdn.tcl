# aiu power grid: rails on M1 and M2, straps from M5 to M9, both kinds of partition joined from M7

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
# The supply enters at bumps over the M9 straps, and M7 runs over the partitions and feeds their M6
# pins. The partitions draw about 9.5 W/mm2, and their current spreads from the bumps along the M8 and
# M9 straps, whose drop grows with each net's strap pitch over its width. With 1.6 um every 20 um
# (12.5) the last top read 7.2% at the partitions' supply pins against the top's 1.5% share. Straps of
# 2.0 um every 6.0 um (3.0), the densest that the 1.0 um spacing of straps this long allows, bring
# that to about 7.2% x 3.0 / 12.5 = 1.7%. The top routes no signal above M7, so both layers carry
# this pitch over the whole die, which covers both partition rows.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 4.32 -offset 0.5
# M6 runs at half the partitions' pitch. The top's own cells draw little, and the crossbar wires that
# cross the band need its horizontal tracks.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules,
# so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Both kinds have their supply pins on M6, under the top's M7 straps.
define_pdn_grid -name partitions -macro -cells {aiu_chan aiu_port} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# metadata macro
# Its supply pins are M4 bars, reached from the M5 straps that cross it.
define_pdn_grid -name memories -macro -cells fakeram_256x64 -halo 2 -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
global_connect

save_stage $build 3_pdn
