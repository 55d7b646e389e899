# aiu detailed routing on the global routes: signals M2 to M7, supplies up to M9

source flow/common.tcl
source flow/aiu/partitions.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/7_0_groute.odb
read_partitions
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal M2-M7 -clock M2-M7
read_guides $build/route.guide

check_placement

# antennas
# The kit's LEF states no antenna rules, so this only confirms that nothing is found.
check_antennas -report_file $reports/route_antenna.txt

# fill
# Decap and filler cells go in before detailed routing, where they cannot meet a wire. Each gap takes
# the threshold implant of its neighbours, so fillers of all three thresholds are offered.
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antenna.txt

save_stage $build 7_route
