# Setup and hold of a level timed flat, with the partitions' own netlist and parasitics, at one corner and mode

source scripts/timing_session.tcl

# Read flat, the top also needs the partitions' own exceptions under its names.
if {$level eq "aiu"} {
  must [list read_sdc constraints/aiu/flat_$mode.sdc]
}

if {![info exists ::env(REPORT_DIR)]} {
  give_up "REPORT_DIR is not set"
}
set report_file $::env(REPORT_DIR)/flat_timing_${mode}_$corner.txt
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "Flat timing of $level, $mode mode, $corner corner, in ps, from $::env(NETLIST)"
puts $channel "Written by scripts/flat_timing.tcl."
puts $channel ""

set worst_endpoints {}
foreach {check side} {setup max hold min} {
  with_output_to_variable text {report_worst_slack -$side -digits 1}
  set worst [report_value $text {^worst slack(?: m[a-z]+)? (\S+)$} "worst $check slack"]
  with_output_to_variable text {report_tns -$side -digits 1}
  set total [report_value $text {^tns(?: m[a-z]+)? (\S+)$} "total negative $check slack"]

  # ten worst endpoints
  set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    give_up "no $check path found"
  }
  puts $channel "$check: worst slack $worst, total negative slack $total"
  puts $channel [format "%9s  %-14s %-60s %s" slack clock startpoint endpoint]
  foreach path [lrange $paths 0 9] {
    puts $channel [format "%9.1f  %-14s %-60s %s" [get_property $path slack] [get_name [get_property $path endpoint_clock]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $channel ""
  lappend worst_endpoints $side [get_property [lindex $paths 0] endpoint]
  judge [expr {$worst >= 0}] [format "%s %s %s: worst slack %.1f ps, total %.1f ps" $check $mode $corner $worst $total]
}

# worst paths in full
foreach {side endpoint} $worst_endpoints {
  with_output_to_variable text {report_checks -path_delay $side -to $endpoint -digits 1 -fields {slew cap}}
  puts $channel $text
}

puts $channel ""
foreach line $verdicts {
  puts $channel $line
}
puts $channel [expr {$misses ? "$misses targets missed" : "all targets met"}]
close $channel

finish
