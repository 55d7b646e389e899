# aiu_port hold repair in shift mode

source flow/common.tcl
set build $::env(BUILD_DIR)

read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal M2-M5 -clock M2-M5
set block [ord::get_db_block]

# hold repair
# In shift mode the one tree hangs from scan_clk, and the ports keep their hold checks against it.
# Later repairs time the functional mode alone, where these buffers look idle and would be taken
# out, so they are kept from repair.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
estimate_parasitics -placement
repair_timing -hold -hold_margin 2
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
check_placement

save_stage $build 6_1_shift

set reports $build/reports
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end > $reports/shift_hold_$corner.txt
}
report_worst_slack -min -digits 1 > $reports/shift_summary.txt
