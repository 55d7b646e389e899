# aiu_port timing repair on the routed layout

source flow/common.tcl
set build $::env(BUILD_DIR)

read_db $build/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal M2-M5 -clock M2-M5

# routed repair
# The drain's read multiplexers stand between the two rows of banks, and their wires through the pin
# channel came out longer after routing than placement had estimated, so the routed partition missed
# setup by 36 ps at the slow corner. Setup, hold, slew and capacitance are repaired on extracted wires,
# and each round is routed and extracted again before it is kept. The hook holds the layout tool's own
# command for this step, with a setup margin of 5 ps and a hold margin of 2 ps.
source $::env(PORT_ROUTED_REPAIR)
check_placement

save_stage $build 7_1_eco
