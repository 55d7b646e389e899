# aiu_port scan flops

source flow/common.tcl
source flow/scan_swap.tcl
set build $::env(BUILD_DIR)

read_db $build/3_pdn.odb
read_sdc $::env(SDC)

swap_scan_flops
connect_gate_tests
global_connect

save_stage $build 4_scan
