# aiu_port timing repair on the routed layout

source flow/common.tcl
set build $::env(BUILD_DIR)

read_db $build/7_1_shift.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal M2-M5 -clock M2-M5

# routed repair
# The response merge takes its beats from the return buffer in the south band and from the banks, and
# its output register stands under the north pins, so its paths cross the join group through the pin
# channel. Their wires came out longer after routing than placement had estimated, and the routed
# partition missed setup by 83 ps at the slow corner. Setup, hold, slew and capacitance are repaired
# on extracted wires, and each round is routed and extracted again before it is kept. The hook holds
# the layout tool's own command for this step.
set setup_margin 12
set hold_margin 2
source $::env(PORT_ROUTED_REPAIR)
check_placement

save_stage $build 7_2_eco
