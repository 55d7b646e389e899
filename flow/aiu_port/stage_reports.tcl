# Timing at both corners and electrical checks after a stage (stage names the files)

set reports $build/reports
file mkdir $reports

foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end > $reports/${stage}_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end > $reports/${stage}_hold_$corner.txt
}
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $reports/${stage}_worst.txt

# hold into the join memories, whose pins need the most
report_checks -path_delay min -to [get_pins -of_objects [get_cells -hier -filter "ref_name == fakeram7_64x256"] \
  -filter "direction == input"] -sort_by_slack -group_path_count 10 -format end > $reports/${stage}_bank_hold.txt

set summary $reports/${stage}_summary.txt
report_worst_slack -max -digits 1 > $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -digits 1 >> $summary
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_clock_skew -clock fclk -digits 1 >> $summary
