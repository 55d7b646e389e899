# Clock trees, request lane window and SLVT share at the one corner of this session

source flow/common.tcl
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
set corner [lindex $corners 0]

read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set report [open $build/reports/clocks_$corner.txt w]
puts $report "$stage, $corner corner, times in ps"
set period 666.67
set lanes 8

# request lanes
# Data times are the latest arrival at the pins after the launching fclk edge, and the forwarded
# edge is the rising edge at tx_clk after the falling fclk edge. Launch skew is data against
# forwarded edge less half a period, which is zero for an edge in the middle of the eye.
puts $report "\nRequest lanes (with uncertainty and OCV)"
puts $report [format "%-5s %9s %9s %9s %11s %8s %8s" lane data_min data_max edge launch_skew setup hold]
set edges {}
set worst_window 1e9
for {set lane 0} {$lane < $lanes} {incr lane} {
  set arrivals {}
  foreach port [get_ports tx_data$lane*] {
    lappend arrivals [tcl::mathfunc::max [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]
  }
  set data_min [tcl::mathfunc::min {*}$arrivals]
  set data_max [tcl::mathfunc::max {*}$arrivals]
  set edge [expr {[get_property [get_ports tx_clk$lane] arrival_max_rise] - $period / 2}]
  lappend edges $edge
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$mean - $edge}]
  set setup [get_property [lindex [find_timing_paths -to [get_ports tx_data$lane*] -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to [get_ports tx_data$lane*] -path_delay min] 0] slack]
  set worst_window [tcl::mathfunc::min $worst_window $setup $hold]
  puts $report [format "%-5d %9.1f %9.1f %9.1f %11.1f %8.1f %8.1f" $lane $data_min $data_max $edge $skew $setup \
    $hold]
}
set spread [expr {[tcl::mathfunc::max {*}$edges] - [tcl::mathfunc::min {*}$edges]}]
puts $report [format "forwarded edge spread %.1f (limit 150)" $spread]
puts $report [format "worst window margin %.1f" $worst_window]

# clock trees
# Latencies are nominal, without derates, at every register clock pin; fclk also counts the register
# files' clock pins.
unset_timing_derate
puts $report "\nClock trees (nominal)"
puts $report [format "%-9s %6s %9s %9s %7s" clock sinks min max skew]
foreach clock {fclk ring_clk rx_lane0 rx_lane1 rx_lane2 rx_lane3 rx_lane4 rx_lane5 rx_lane6 rx_lane7} {
  set pins [all_registers -clock $clock -clock_pins]
  if {$clock eq "fclk"} {
    set pins [concat $pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64"] \
      -filter "name == rclk || name == wclk"]]
  }
  set latencies {}
  foreach pin $pins {
    set rise [get_property $pin arrival_max_rise]
    if {$rise ne "" && $rise < 1e6} {
      lappend latencies $rise
    }
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts $report [format "%-9s %6d %9.1f %9.1f %7.1f" $clock [llength $latencies] $low $high [expr {$high - $low}]]
}

# scan enable tree
set frontier [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set levels 0
set buffers 0
set sinks 0
set widest 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set widest [tcl::mathfunc::max $widest [llength [$net getITerms]]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
  }
  set frontier $next
  incr levels
}
puts $report "\nscan_en: $sinks pins through $buffers buffers in $levels levels, at most [expr {$widest - 1}] loads a net"

# threshold share
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  dict incr counts [lindex [split [$master getName] _] end]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts $report "\nCells by threshold (fill, decap and taps left out)"
dict for {flavor count} $counts {
  puts $report [format "%-3s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $report
