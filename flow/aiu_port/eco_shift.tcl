# aiu_port hold repair in shift mode, on the routed layout

source flow/common.tcl
set build $::env(BUILD_DIR)

read_db $build/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal M2-M5 -clock M2-M5

# routed repair
# Repaired before routing with a margin of 2 ps, the routed return input registers missed shift-mode
# hold by up to 4.5 ps at the fast corner, where their ports keep a hold check from scan_clk. The same
# step as the functional repair runs here in shift mode, ahead of it, and its new cells are kept from
# the functional repair; the other way round, the shift repair left an error queue input 3.9 ps short
# of functional setup. The margin is 12 ps, because the sign-off command, which times one corner a
# session, read shift-mode hold at the fast corner 10 ps worse on the error queue inputs (-5.1 ps
# against +5.3 ps here). Loaded alone, the fast corner takes the same reference as sign-off, but its
# hold buffers then cost the functional repair 30 ps of setup on those inputs.
set setup_margin 5
set hold_margin 12
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
source $::env(PORT_ROUTED_REPAIR)
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
check_placement

save_stage $build 7_1_shift

set reports $build/reports
file mkdir $reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/shift.spef
foreach corner $corners {
  read_spef -corner $corner $build/shift.spef
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end > $reports/shift_hold_$corner.txt
}
report_worst_slack -min -digits 1 > $reports/shift_routed_summary.txt
