# aiu final database, netlist and reports on extracted parasitics

source flow/common.tcl
source flow/aiu/partitions.tcl
set build $::env(BUILD_DIR)

read_db $build/7_4_lanes.odb
read_partitions
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_values
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
save_stage $build 8_final
write_verilog $build/8_final.v

# The figures are those of the functional mode, with scan_en low.
set_case_analysis 0 [get_ports scan_en]
source flow/route_reports.tcl

# insertion and skew on extracted wires
set clock_report $reports/final_clocks.txt
close [open $clock_report w]
foreach corner $corners {
  foreach clock {fclk ring_clk} {
    report_clock_latency -clock $clock -corner $corner -include_internal_latency -digits 1 >> $clock_report
    report_clock_skew -clock $clock -corner $corner -include_internal_latency -digits 1 >> $clock_report
  }
}
