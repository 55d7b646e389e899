# aiu_port placement

source flow/common.tcl
set build $::env(BUILD_DIR)

read_db $build/4_scan.odb
read_sdc $::env(SDC)
set_wire_values
set_routing_layers -signal M2-M5 -clock M2-M5

# port buffers
# rsp_ready arrives late and fans out into the response merge, and timing repair after the tree took
# its port buffer off and drove the logic from the pin. The pin's net is held so that the buffer stays.
buffer_ports
set_dont_touch [get_nets rsp_ready]

# global placement
global_placement -timing_driven -routability_driven -density 0.68

# scan chains
source flow/aiu_port/chains.tcl

# legal placement and electrical repair
# scan_en reaches every scan flop, and its case analysis would leave it unbuffered, so ports under
# case analysis are repaired too.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
check_placement

save_stage $build 5_place
source flow/place_reports.tcl
