# Timing at both corners on extracted parasitics, wiring, supplies and constraint coverage after routing

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# parasitics
# One extraction, read back for each corner, so that the fast corner's hold sees its own values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
set_propagated_clock [all_clocks]

# The stages run with scan_en free, so that repair sees the shift paths too. The reports are the
# functional mode's.
set_case_analysis 0 [get_ports scan_en]

foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end > $reports/final_groups_$corner.txt
  report_checks -path_delay max -corner $corner -sort_by_slack -group_path_count 50 -format end \
    > $reports/final_worst_$corner.txt
  report_checks -path_delay min -corner $corner -sort_by_slack -group_path_count 50 -format end \
    > $reports/final_hold_$corner.txt
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/final_setup_paths_$corner.txt
}

set summary [open $reports/final_summary.txt w]
foreach corner $corners {
  puts $summary "worst slack max $corner [format %.1f [worst_slack -max -corner $corner]]"
  puts $summary "worst slack min $corner [format %.1f [worst_slack -min -corner $corner]]"
  puts $summary "tns max $corner [format %.1f [total_negative_slack -max -corner $corner]]"
}

# wiring
# A signal net with a driver and a load but no wire is unrouted.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $summary "unrouted nets [llength $unrouted] [lrange $unrouted 0 4]"

# supplies
# Every supply pin of every cell, macro and partition must sit on VDD or VSS.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $summary "unconnected supply pins [llength $unconnected] [lrange $unconnected 0 4]"
close $summary

# constraint coverage and electrical limits
check_setup -verbose > $reports/final_check.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# macros and partitions: name, status and box in database units
set macro_report [open $reports/final_macros.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $macro_report [list [$inst getName] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] \
    [$box yMax]]
}
close $macro_report
