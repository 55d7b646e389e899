# aiu_port power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6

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
# The top feeds the partition over every M6 strap, so these straps are its supply pins, and nothing
# of the grid goes above M6. A pitch of 4.32 um keeps the drop inside the partition under its 1% share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# join memories
# Their supply pins are M4 bars across the whole macro, reached from the M5 straps that cross them.
define_pdn_grid -name memories -macro -cells fakeram7_64x256 -halo 2 -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
global_connect

save_stage $build 3_pdn
