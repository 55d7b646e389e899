# aiu global route, judged before detailed routing

source flow/common.tcl
source flow/aiu/partitions.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/6_cts.odb
read_partitions
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values

# global route
# M1 carries only the cells' pins. A quarter of each layer is held back for the detailed router. A
# route that leaves a gcell edge short of its tracks stops the stage; one that reaches into the held
# quarter is reported and goes on.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $build/route.guide -congestion_iterations 100 \
  -congestion_report_file $reports/route_congestion.rpt -verbose

# No repair runs on the global routes. On the two-level top, hold repair here put 16,348 more buffers
# into the rows next to the join memories' pins, and the incremental route then overflowed. The tree
# stage's repairs stand.
save_stage $build 7_0_groute

# timing on the global routes, in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set summary [open $reports/groute_summary.txt w]
foreach corner $corners {
  puts $summary "worst slack max $corner [format %.1f [worst_slack -max -corner $corner]]"
  puts $summary "worst slack min $corner [format %.1f [worst_slack -min -corner $corner]]"
  puts $summary "tns max $corner [format %.1f [total_negative_slack -max -corner $corner]]"
}
close $summary
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 50 -format end > $reports/groute_worst.txt
