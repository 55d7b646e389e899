# aiu timing repair on the routed layout

source flow/common.tcl
source flow/aiu/partitions.tcl
source flow/aiu/repair.tcl
set build $::env(BUILD_DIR)

read_db $build/7_1_shift.odb
read_partitions
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal M2-M7 -clock M2-M7

# routed repair
# Setup and hold are repaired on extracted wires, and each round is routed and extracted again before
# it is kept. Slew and capacitance are left as routed, since the repair's own limits at the partition
# pins asked for 12,000 buffers that cost 110 ps of setup, where the sign-off limits are met.
# The hook holds the layout tool's own command for this step, with a setup margin of 5 ps. The rounds
# go on for any gain in total slack: stopped once the worst miss was out of their reach, they left
# setup at -250.9 ps on run record 35's layout, and going on took it to -218.6 ps.
set ::repair_hold_margin 2
set ::repair_total_slack 1
source $::env(ROUTED_REPAIR)
check_placement

save_stage $build 7_2_eco
