# aiu global route, judged before detailed routing

source flow/common.tcl
source flow/aiu/partitions.tcl
source flow/aiu/repair.tcl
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

# electrical repair on the global routes
# Placement judged slew and load on estimated wires, and the routed three-level top of run 26 had 387
# pins over the slew limit in sign-off, mostly on long nets in the band. Only the nets that the global
# routes put within a tenth of a limit are opened to repair here: with every net open, repair met long
# wire and load rules on 44,804 nets with 49,669 buffers and the incremental route overflowed. No
# timing repair runs here either: on the two-level top, hold repair at this point put 16,348 buffers
# beside the join memories' pins and the incremental route overflowed.
estimate_parasitics -global_routing
set_max_transition 288 [current_design]
with_output_to_variable violations {report_check_types -max_slew -max_capacitance -violators}
set_max_transition 320 [current_design]

# Nets whose driver has less than 100 ps of setup slack are left to the routed repair, which buffers
# them for timing. Repair here strung its buffers 5 to 10 um apart along the R3 copies' wires to R4,
# and the routed top then read -251.9 ps at the slow corner against -127.6 ps without this repair.
set repair_nets {}
set left_to_timing {}
foreach line [split $violations "\n"] {
  if {![string match *VIOLATED* $line]} continue
  set name [string map {[ \\[ ] \\]} [lindex $line 0]]
  set pins [get_pins -quiet $name]
  set net [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $name]}]
  if {![llength $net]} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] && [get_property [lindex $driver 0] slack_max] < 100.0} {
    dict set left_to_timing [get_full_name $net] 1
    continue
  }
  dict set repair_nets [get_full_name $net] 1
}
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $repair_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
puts "groute: [dict size $repair_nets] nets opened to electrical repair, [dict size $left_to_timing] left to timing"

# The repeaters come from the SLVT buffers alone, as in placement. Given the RVT and LVT ones as well,
# global route read -534.6 ps at the slow corner after the repair, and -331.8 ps with SLVT alone.
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
repair_design
foreach net $held {
  $net setDoNotTouch 0
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
write_guides $build/route.guide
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
