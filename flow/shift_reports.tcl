# Shift-mode timing of a level's final layout, on the final stage's extraction

source flow/common.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/8_final.odb
if {$::env(LEVEL) eq "aiu"} {
  source flow/aiu/partitions.tcl
  read_partitions
}
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

foreach corner $corners {
  report_checks -path_delay max -corner $corner -sort_by_slack -group_path_count 20 -format end \
    > $reports/final_shift_setup_$corner.txt
  report_checks -path_delay min -corner $corner -sort_by_slack -group_path_count 50 -format end \
    > $reports/final_shift_hold_$corner.txt
}

set summary [open $reports/final_shift_summary.txt w]
foreach corner $corners {
  puts $summary "worst slack max $corner [format %.1f [worst_slack -max -corner $corner]]"
  puts $summary "worst slack min $corner [format %.1f [worst_slack -min -corner $corner]]"
  puts $summary "tns max $corner [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $summary "tns min $corner [format %.1f [total_negative_slack -min -corner $corner]]"
}
close $summary
