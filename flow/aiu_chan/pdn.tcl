# aiu_chan power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6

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
# The top feeds the partition over every M6 strap, so these straps are its supply pins. A pitch of
# 4.32 um keeps the drop inside the partition well under its 1% share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 4.32 -offset 0.5

# The rows beside the write staging column start 3.3 um short of the next strap pair, and the
# register file clock buffers placed there dropped 7 mV, mostly along the rails. One more pair feeds
# those row ends.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 4.32 -offset 10.5 -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files
# Their supply pins are M4 bars, which the core's M5 crosses only twice each, so most of their drop
# was in those vias and along the bars. They get M5 straps of their own at half the core's pitch,
# which replace the core's over the macros only. The halo stays at 0 because the macros stand 0.48 um
# apart, and a neighbour's halo took the straps off each macro's end bars.
define_pdn_grid -name macros -macro -cells fakeregfile_64x64 -halo 0 -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.096 -pitch 2.16 -offset 0.676
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
global_connect

save_stage $build 3_pdn
