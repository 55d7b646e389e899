# aiu hold repair in shift mode, on the routed layout

source flow/common.tcl
source flow/aiu/partitions.tcl
source flow/aiu/repair.tcl
set build $::env(BUILD_DIR)

read_db $build/7_route.odb
read_partitions
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal M2-M7 -clock M2-M7

# routed repair
# In shift mode fclk's and ring_clk's trees both hang from scan_clk, which reaches the ring_clk mux
# about 120 ps after the fclk mux, so the ring node's crossings from fclk to ring_clk registers miss
# hold by up to 37 ps at the fast corner. In functional mode these are crossings without a hold check.
# Repaired before routing, with the new cells kept from the functional repair, the same fix put about
# 900 buffers in and cost 16 ps of functional setup, some on functional paths that share an end with
# the crossings. Here it comes on the routed layout, on extracted wires, ahead of the functional repair
# (flow/aiu/eco.tcl), which then mends what its buffers cost functional setup: in the other order the
# functional setup of run record 35's layout lost 28 ps to this round. The final reports time both modes.
# Sign-off reads the shift-mode hold of the request inputs into the landing registers about 12 ps
# worse than this session does, because it counts each port's minimum delay from the early arrival
# of the clock's mean at every corner, so this round repairs to a margin of 20 ps.
set ::repair_hold_margin 20
source $::env(ROUTED_REPAIR)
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
report_worst_slack -min -digits 1 > $reports/shift_summary.txt
