# Lane report at one corner: every request and return lane of a channel partition, or of the four at the top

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
set rx_insertion 100.0
set rx_skew 20.0

set period [get_property [get_clocks fclk] period]
set fclk_port [get_property [get_clocks fclk] sources]
set duty [expr {[edge_time $fclk_port fall late] - [edge_time $fclk_port fall early]}]

set channels [expr {$level eq "aiu" ? {0 1 2 3} : {{}}}]
set request_rows {}
set return_rows {}
set spread_rows {}

# Worst slack of the paths that start or end at the given pins, each group's worst path
proc worst_slack {direction pins delay} {
  set paths [find_timing_paths $direction $pins -path_delay $delay -sort_by_slack]
  if {![llength $paths]} {
    give_up "no timed path [string trimleft $direction -] [get_full_name [lindex $pins 0]] ($delay)"
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

# The worst value of one column over the rows, with the row it stands in
proc worst_of {rows column side} {
  set sorted [lsort -real -index $column [expr {$side eq "high" ? "-decreasing" : "-increasing"}] $rows]
  set row [lindex $sorted 0]
  set where [lindex $row 0]
  if {[lindex $row 1] ne ""} {
    append where " lane [lindex $row 1]"
  }
  list [lindex $row $column] $where
}

foreach channel $channels {
  set ports [expr {$channel eq "" ? "" : "ch${channel}_"}]
  set name [expr {$channel eq "" ? "aiu_chan" : "u_chan$channel"}]
  set edges {}

  # request lanes
  for {set lane 0} {$lane < 8} {incr lane} {
    set data [get_ports ${ports}tx_data$lane*]
    set clock_port [get_ports ${ports}tx_clk$lane]
    if {[llength $data] != 42 || [llength $clock_port] != 1} {
      give_up "$name lane $lane has [llength $data] request data pins and [llength $clock_port] clock pins"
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

    set over {}
    if {$early < -$launch_skew || $late > $launch_skew} {
      lappend over "launch skew"
    }
    if {$setup_margin < 0} {
      lappend over setup
    }
    if {$hold_margin < 0} {
      lappend over hold
    }
    lappend request_rows [list $name $lane $flop_spread $early $late [expr {max(-$early, $late)}] $edge $rise_to_fall \
      $credit $setup_margin $hold_margin [expr {[llength $over] ? "FAIL" : "pass"}]]
    set text [format "%s request lane %d: launch skew %.1f to %.1f ps (within +-%.0f), setup %.1f ps, hold %.1f ps (%s)" \
      $name $lane $early $late $launch_skew $setup_margin $hold_margin $corner]
    if {[llength $over]} {
      append text ", misses [join $over {, }]"
    }
    judge [expr {![llength $over]}] $text
  }

  set spread [expr {[tcl::mathfunc::max {*}$edges] - [tcl::mathfunc::min {*}$edges]}]
  lappend spread_rows [list $name {} $spread]
  judge [expr {$spread <= $edge_spread}] [format "%s forwarded clock edges within %.1f ps, at most %.0f (%s)" \
    $name $spread $edge_spread $corner]

  # return lanes
  # Insertion runs from the rx_clk pin to each register of the lane's tree, midway between the early
  # and the late arrival, which is the tree as built without its OCV. The capture margins are the slack
  # of the lane's data pins against the controller's window as the functional SDC sets it.
  for {set lane 0} {$lane < 8} {incr lane} {
    set data [get_ports ${ports}rx_data$lane*]
    set clock_port [get_ports ${ports}rx_clk$lane]
    if {[llength $data] != 38 || [llength $clock_port] != 1} {
      give_up "$name lane $lane has [llength $data] return data pins and [llength $clock_port] clock pins"
    }
    lassign [clock_tree $clock_port] cells pins sinks
    if {![llength $sinks]} {
      give_up "${ports}rx_clk$lane reaches no clock pin"
    }
    set start [edge_time $clock_port rise middle]
    set times [lmap sink $sinks {expr {[edge_time $sink rise middle] - $start}}]
    set insertion [tcl::mathfunc::max {*}$times]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
    set setup [worst_slack -from $data max]
    set hold [worst_slack -from $data min]

    set over {}
    if {$insertion > $rx_insertion} {
      lappend over insertion
    }
    if {$skew > $rx_skew} {
      lappend over skew
    }
    if {$setup < 0} {
      lappend over setup
    }
    if {$hold < 0} {
      lappend over hold
    }
    lappend return_rows [list $name $lane [llength $sinks] $insertion $skew $setup $hold \
      [expr {[llength $over] ? "FAIL" : "pass"}]]
    set text [format "%s return lane %d: insertion %.1f ps (at most %.0f), skew %.1f ps (at most %.0f), setup %.1f ps,\
      hold %.1f ps (%s)" $name $lane $insertion $rx_insertion $skew $rx_skew $setup $hold $corner]
    if {[llength $over]} {
      append text ", misses [join $over {, }]"
    }
    judge [expr {![llength $over]}] $text
  }
}

# worst of each kind and totals
set worst {}
foreach {label rows column side} {
  "request launch skew, either side" request_rows 5 high
  "request setup margin" request_rows 9 low
  "request hold margin" request_rows 10 low
  "forwarded edge spread" spread_rows 2 high
  "return insertion" return_rows 3 high
  "return skew within a lane" return_rows 4 high
  "return setup margin" return_rows 5 low
  "return hold margin" return_rows 6 low
} {
  lassign [worst_of [set $rows] $column $side] value where
  lappend worst [format "worst %-34s %8.1f ps, %s" $label $value $where]
}
set request_met [llength [lsearch -all -index end $request_rows pass]]
set return_met [llength [lsearch -all -index end $return_rows pass]]
set spread_met [llength [lmap row $spread_rows {expr {[lindex $row 2] <= $edge_spread ? 1 : [continue]}}]]
set totals [list \
  "request lanes meeting every target: $request_met of [llength $request_rows]" \
  "return lanes meeting every target: $return_met of [llength $return_rows]" \
  "channels within the forwarded edge spread: $spread_met of [llength $spread_rows]"]
foreach line [concat $worst $totals] {
  puts $line
}

# report
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "Lanes of $level at the $corner corner in functional mode, in ps, from $::env(NETLIST) and\
  [file normalize [parasitics_path PARASITICS]]"
puts $channel "Written by scripts/lane_report.tcl."
puts $channel ""
puts $channel "Request lanes. Flop spread is that of the clock at the lane's launch flops. Launch skew is data against the"
puts $channel "forwarded edge less half a period at the pins, at both transitions of every bit (target within +-60). Edge is"
puts $channel "that forwarded edge after the fclk edge. Rise-fall is the shared tree's fall delay less its rise delay, and"
puts $channel "credit the OCV of that tree. The margins are the 270 ps window's setup and hold slack as the functional SDC"
puts $channel "constrains it, with uncertainty and OCV, and with that credit."
puts $channel ""
puts $channel [format "%-9s %4s %8s %8s %8s %8s %8s %8s %8s %8s  %s" partition lane flops "skew min" "skew max" edge \
  rise-fall credit setup hold verdict]
foreach row $request_rows {
  lassign $row name lane flops early late either edge rise_to_fall credit setup hold verdict
  puts $channel [format "%-9s %4d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $name $lane $flops $early $late \
    $edge $rise_to_fall $credit $setup $hold $verdict]
}
puts $channel ""
puts $channel "Spread of each channel's eight forwarded edges (target at most 150)"
foreach row $spread_rows {
  lassign $row name lane spread
  puts $channel [format "%-9s %8.1f  %s" $name $spread [expr {$spread <= $edge_spread ? "pass" : "FAIL"}]]
}
puts $channel ""
puts $channel "Return lanes. Insertion runs from the rx_clk pin to the latest register of the lane's tree (target at most"
puts $channel "100) and skew is the spread over its registers (at most 20), both midway between early and late arrival."
puts $channel "The margins are the capture slack of the lane's data pins against the controller's 180 ps window, with"
puts $channel "uncertainty and OCV."
puts $channel ""
puts $channel [format "%-9s %4s %8s %9s %8s %8s %8s  %s" partition lane sinks insertion skew setup hold verdict]
foreach row $return_rows {
  lassign $row name lane sinks insertion skew setup hold verdict
  puts $channel [format "%-9s %4d %8d %9.1f %8.1f %8.1f %8.1f  %s" $name $lane $sinks $insertion $skew $setup $hold $verdict]
}
puts $channel ""
foreach line [concat $worst $totals] {
  puts $channel $line
}
puts $channel ""
foreach line $verdicts {
  puts $channel $line
}
puts $channel [expr {$misses ? "$misses targets missed" : "all targets met"}]
close $channel

finish
