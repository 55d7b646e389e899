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
