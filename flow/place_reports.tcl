# Timing at the slow corner with OCV and uncertainty, area and crowding after placement

set reports $build/reports
file mkdir $reports
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 1 -format end > $reports/place_groups.txt
report_checks -path_delay max -corner slow -path_group fclk -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup.txt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 200 -format end > $reports/place_worst.txt
report_checks -path_delay min -corner slow -sort_by_slack -group_path_count 20 -format end > $reports/place_hold.txt
report_worst_slack -max -digits 1 > $reports/place_summary.txt
report_tns -digits 1 >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.txt
check_routability -allow_congestion -report_file $reports/place_congestion.rpt >> $reports/place_summary.txt

# constraint coverage
check_setup -verbose > $reports/place_check.txt

# macros and partitions: name, status and box in database units
set macro_report [open $reports/place_macros.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $macro_report [list [$inst getName] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] \
    [$box yMax]]
}
close $macro_report
