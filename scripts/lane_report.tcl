# Request lane report at one corner: launch skew, forwarded edges and the 270 ps window of every lane

source scripts/timing_session.tcl

if {![info exists ::env(REPORT_DIR)]} {
  give_up "REPORT_DIR is not set"
}
set report_file $::env(REPORT_DIR)/lane_report_$corner.txt

# The launch flops clock on the rise of the shared fclk tree and the forwarded clock on its fall. The
# timer's default pessimism removal compares the two edges and credits their difference along with the
# OCV, which hides the tree's rise-to-fall variation. Pessimism is therefore removed only between equal
# edges, and the OCV of the shared part is credited below by hand.
set sta_crpr_enabled 1
set sta_crpr_mode same_transition

# targets
set launch_skew 60.0
set edge_spread 150.0

set period [get_property [get_clocks fclk] period]
set fclk_port [get_property [get_clocks fclk] sources]
set duty [expr {[edge_time $fclk_port fall late] - [edge_time $fclk_port fall early]}]

set channels [expr {$level eq "aiu" ? {0 1 2 3} : {{}}}]
set rows {}

foreach channel $channels {
  set ports [expr {$channel eq "" ? "" : "ch${channel}_"}]
  set name [expr {$channel eq "" ? "aiu_chan" : "u_chan$channel"}]
  set edges {}

  for {set lane 0} {$lane < 8} {incr lane} {
    set data [get_ports ${ports}tx_data$lane*]
    set clock_port [get_ports ${ports}tx_clk$lane]
    if {[llength $data] != 42 || [llength $clock_port] != 1} {
      give_up "$name lane $lane has [llength $data] data pins and [llength $clock_port] clock pins"
    }

    # the forwarded edge, half a period after the launch edge
    set edge [expr {[edge_time $clock_port rise middle] - $period / 2.0}]
    lappend edges $edge
    set clock_path [clock_drivers $clock_port]

    # launch flops and the window at the pins
    set setup_paths [find_timing_paths -to $data -path_delay max -group_path_count 100 -endpoint_path_count 1]
    set hold_paths [find_timing_paths -to $data -path_delay min -group_path_count 100 -endpoint_path_count 1]
    if {[llength $setup_paths] != 42 || [llength $hold_paths] != 42} {
      give_up "$name lane $lane: [llength $setup_paths] setup and [llength $hold_paths] hold paths for 42 pins"
    }
    set setup [tcl::mathfunc::min {*}[lmap path $setup_paths {get_property $path slack}]]
    set hold [tcl::mathfunc::min {*}[lmap path $hold_paths {get_property $path slack}]]

    set flop_times {}
    set shared {}
    foreach path $setup_paths {
      set flop [get_cells -of_objects [get_property $path startpoint]]
      set clock_pin [get_pins -of_objects $flop -filter "is_register_clock == 1"]
      if {[llength $clock_pin] != 1} {
        give_up "[get_full_name $flop] is no launch flop of $name lane $lane"
      }
      lappend flop_times [edge_time $clock_pin rise middle]
      foreach driver [clock_drivers $clock_pin] {
        set index [lsearch -exact $clock_path $driver]
        if {$index >= 0} {
          lappend shared $index
          break
        }
      }
    }
    if {[llength $shared] != 42} {
      give_up "$name lane $lane: the launch flops share no clock path with tx_clk$lane"
    }

    # Credit for the OCV of the tree shared by the flops and the forwarded clock, taken at the branch
    # point nearest the root. The duty-cycle limit is no OCV and stays in.
    set branch [lindex $clock_path [tcl::mathfunc::max {*}$shared]]
    set rise_ocv [expr {[edge_time $branch rise late] - [edge_time $branch rise early]}]
    set fall_ocv [expr {[edge_time $branch fall late] - [edge_time $branch fall early] - $duty}]
    set credit [expr {($rise_ocv + $fall_ocv) / 2.0}]
    set rise_to_fall [expr {([edge_time $branch fall middle] - [edge_time $fclk_port fall middle]) -
      ([edge_time $branch rise middle] - [edge_time $fclk_port rise middle])}]

    # data to clock at the pins, both transitions of every bit
    set offsets {}
    foreach pin $data {
      foreach transition {rise fall} {
        lappend offsets [expr {[edge_time $pin $transition middle] - $edge}]
      }
    }
    set early [tcl::mathfunc::min {*}$offsets]
    set late [tcl::mathfunc::max {*}$offsets]
    set flop_spread [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]
    set setup_margin [expr {$setup + $credit}]
    set hold_margin [expr {$hold + $credit}]

    lappend rows [format "%-9s %4d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name $lane $flop_spread \
      $early $late $edge $rise_to_fall $credit $setup_margin $hold_margin]
    judge [expr {$early >= -$launch_skew && $late <= $launch_skew}] \
      [format "%s lane %d launch skew %.1f to %.1f ps within +-%.0f (%s)" $name $lane $early $late $launch_skew $corner]
    judge [expr {$setup_margin >= 0}] [format "%s lane %d setup margin %.1f ps (%s)" $name $lane $setup_margin $corner]
    judge [expr {$hold_margin >= 0}] [format "%s lane %d hold margin %.1f ps (%s)" $name $lane $hold_margin $corner]
  }

  set spread [expr {[tcl::mathfunc::max {*}$edges] - [tcl::mathfunc::min {*}$edges]}]
  lappend rows [format "%-9s %4s %8s %8s %8s %8s   spread of the eight tx_clk edges %.1f ps" $name all "" "" "" "" $spread]
  judge [expr {$spread <= $edge_spread}] [format "%s forwarded clock edges within %.1f ps, at most %.0f (%s)" \
    $name $spread $edge_spread $corner]
}

# report
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "Request lanes of $level at the $corner corner, in ps, from $::env(NETLIST) and [file normalize $::env(PARASITICS)]"
puts $channel "Written by scripts/lane_report.tcl."
puts $channel ""
puts $channel "Flop spread is that of the clock at the lane's launch flops. Launch skew is data against the forwarded edge"
puts $channel "less half a period at the pins, at both transitions of every bit. Edge is that forwarded edge after the"
puts $channel "fclk edge. Rise-fall is the shared tree's fall delay less its rise delay, and credit the OCV of that tree."
puts $channel "The margins are the window's setup and hold slack as the functional SDC constrains them, with that credit."
puts $channel ""
puts $channel [format "%-9s %4s %8s %8s %8s %8s %8s %8s %8s %8s" partition lane "flops" "skew min" "skew max" edge \
  rise-fall credit setup hold]
foreach row $rows {
  puts $channel $row
}
puts $channel ""
foreach line $verdicts {
  puts $channel $line
}
puts $channel [expr {$misses ? "$misses targets missed" : "all targets met"}]
close $channel

finish
