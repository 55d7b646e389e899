# Clock trees and timing at both corners after the trees

set reports $build/reports
file mkdir $reports
estimate_parasitics -placement

# The figures are those of the functional mode, with scan_en low.
set_case_analysis 0 [get_ports scan_en]

# insertion and skew
# The partitions' internal latency is counted in, so that fclk reads from the top pin to every flop.
set clock_report $reports/cts_clocks.txt
close [open $clock_report w]
foreach corner $corners {
  foreach clock {fclk ring_clk} {
    report_clock_latency -clock $clock -corner $corner -include_internal_latency -digits 1 >> $clock_report
    report_clock_skew -clock $clock -corner $corner -include_internal_latency -digits 1 >> $clock_report
  }
}

# clock cells
set tree_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match *clk*buf* [$inst getName]]} {
    incr tree_cells
  }
}
set summary [open $reports/cts_summary.txt w]
puts $summary "clock buffers $tree_cells"
foreach corner $corners {
  puts $summary "worst slack max $corner [format %.1f [worst_slack -max -corner $corner]]"
  puts $summary "worst slack min $corner [format %.1f [worst_slack -min -corner $corner]]"
  puts $summary "tns max $corner [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $summary "tns min $corner [format %.1f [total_negative_slack -min -corner $corner]]"
}
close $summary
report_design_area >> $reports/cts_summary.txt

foreach corner $corners {
  report_checks -path_delay max -corner $corner -sort_by_slack -group_path_count 50 -format end \
    > $reports/cts_worst_$corner.txt
  report_checks -path_delay min -corner $corner -sort_by_slack -group_path_count 50 -format end \
    > $reports/cts_hold_$corner.txt
}

# fclk at the partitions' pins
# The forwarded clocks launch on fclk's falling edge, so the trunk must bring both edges alike to the
# eight partition pins, within 200 ps of the block pin. Latest arrivals over the corners, the falling
# one less half a period.
set half_period 333.33
set pin_report [open $reports/cts_partition_fclk.txt w]
puts $pin_report [format "%-12s %8s %8s %8s" pin rise fall difference]
foreach pin [get_pins {u_chan*/fclk u_port*/fclk}] {
  set rise [get_property $pin arrival_max_rise]
  set fall [expr {[get_property $pin arrival_max_fall] - $half_period}]
  puts $pin_report [format "%-12s %8.1f %8.1f %8.1f" [get_full_name $pin] $rise $fall [expr {$fall - $rise}]]
}
close $pin_report

# registers at the crossbar ports
# Those that take the request inputs or drive the readies, against the top's own registers.
proc clock_spread {name pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  format "%-9s %6d registers, clock at %6.1f to %6.1f ps, mean %6.1f" $name [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$sum / [llength $arrivals]}]
}
set crossbar_inputs [get_ports {req*_valid req*_write req*_addr* req*_mask* req*_tag* req*_wdata* req*_wstrb*}]
set facing {}
foreach pin [get_fanout -from $crossbar_inputs -endpoints_only] {
  lappend facing {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
}
foreach pin [get_fanin -to [get_ports req*_ready] -startpoints_only] {
  if {[get_property $pin is_register_clock]} {
    lappend facing $pin
  }
}
set own {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_register_clock"] {
  if {![string match u_chan* [get_full_name $pin]] && ![string match u_port* [get_full_name $pin]]} {
    lappend own $pin
  }
}
set spread [open $reports/cts_crossbar_registers.txt w]
puts $spread [clock_spread crossbar [lsort -unique $facing]]
puts $spread [clock_spread own $own]
close $spread
