# Timing at both corners and electrical checks after a stage (stage names the files)

set reports $build/reports
file mkdir $reports

foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end > $reports/${stage}_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end > $reports/${stage}_hold_$corner.txt
}
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $reports/${stage}_worst.txt

set summary $reports/${stage}_summary.txt
report_worst_slack -max -digits 1 > $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -digits 1 >> $summary
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
foreach clock {fclk ring_clk rx_lane0 rx_lane1 rx_lane2 rx_lane3 rx_lane4 rx_lane5 rx_lane6 rx_lane7} {
  report_clock_skew -clock $clock -digits 1 >> $summary
}
