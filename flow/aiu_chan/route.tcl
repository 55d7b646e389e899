# aiu_chan routing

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
# Signals and clocks stay on M2 to M6, the partition's top layer.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_summary.txt
report_worst_slack -min -digits 1 >> $reports/groute_summary.txt
report_tns -digits 1 >> $reports/groute_summary.txt
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $reports/groute_groups.txt

# repair on global routes
# Slew keeps a tenth of its limit in hand for detailed routing, which took a FIFO entry's output to the
# read multiplexers outside the lane's region 60 ps over it.
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5

# Sign-off counts the command inputs' minimum delay from the register whose clock arrives nearest its
# own mean, which it picks on the routed layout, and it read their hold up to 11 ps worse at the fast
# corner than this session did (-6.3 ps from cq0_addr[20] to u_tx.u_input.in_cmd[37] on the layout of
# run record 36). Their hold is repaired here with 15 ps more in hand.
source /opt/signoff/sdc.tcl
set command_inputs [get_ports {cq0_* cq1_* cr_credit*}]
set_input_delay {*}[at_mean_arrival fclk] -min -15 $command_inputs
repair_timing -hold -hold_margin 5
set_input_delay {*}[at_mean_arrival fclk] -min 0 $command_inputs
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
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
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
source flow/aiu_chan/stage_reports.tcl
