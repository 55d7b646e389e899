# aiu_port routing

source flow/common.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/6_1_shift.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values

# global route
# Signals and clocks stay on M2 to M5. M6 holds the supply straps and is left to the top's trunks.
# The lower half of the join group's pin channel carries about 2,200 nets across its edge, as many as
# its tracks at this adjustment, and global routing leaves a few gcell edges there a track short.
# Those are left to the detailed router, whose violations the route report counts.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -allow_congestion -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_summary.txt
report_worst_slack -min -digits 1 >> $reports/groute_summary.txt
report_tns -digits 1 >> $reports/groute_summary.txt
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $reports/groute_groups.txt

# repair on global routes
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $reports/groute_summary.txt
report_worst_slack -min -digits 1 >> $reports/groute_summary.txt

# antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

save_stage $build 7_route

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/7_route.spef
}
set stage route
source flow/aiu_port/stage_reports.tcl
