# aiu routing: signals M2 to M7, supplies up to M9

source flow/common.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/6_cts.odb
foreach corner $corners {
  read_liberty -corner $corner $::env(BLOCK_DIR)/aiu_chan_$corner.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values

# global route
# M1 carries only the cells' pins. A quarter of each layer is held back for the detailed router.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $build/route.guide -congestion_iterations 100 \
  -congestion_report_file $reports/route_congestion.rpt -verbose

# No repair runs on the global routes. Hold repair here put 16,348 more buffers into the rows next to
# the memories' pins, and the incremental route then overflowed. The tree stage's repairs stand.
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
