# Clock tree targets of one level: fclk and rx lane insertion and skew, rx lane cells, clock-path slew

source scripts/timing_session.tcl

# Insertion and skew are read on the tree as built, without the OCV derate, which the timing checks
# and the lane report apply.
unset_timing_derate

# Delay from the clock's source to each sink's active edge, as a dict of sink names and times. The
# active edge is the one that the sink's setup check starts from, or else its clock-to-output arc.
# Behind an odd number of inversions it comes from the source's other edge, and is timed from that.
# The times include the driving cell that the SDC sets on the clock pin (5 ps at the slow corner).
proc insertion {clock sinks} {
  set source [get_property [get_clocks $clock] sources]
  set starts [dict create rise [edge_time $source rise late] fall [edge_time $source fall late]]
  set times {}
  foreach sink $sinks {
    set edge [active_edge $sink]
    set launch [expr {[inverted $clock $sink] ? [dict get {rise fall fall rise} $edge] : $edge}]
    dict set times [get_full_name $sink] [expr {[edge_time $sink $edge late] - [dict get $starts $launch]}]
  }
  return $times
}

proc active_edge {sink} {
  set edges {}
  foreach role {setup {Reg Clk to Q}} {
    foreach edge [get_timing_edges -of_objects [get_cells -of_objects $sink]] {
      if {[get_full_name [get_property $edge from_pin]] ne [get_full_name $sink] ||
          ![string match "* -> * $role" [get_full_name $edge]]} continue
      foreach arc [$edge timing_arcs] {
        lappend edges [$arc from_edge_name]
      }
    }
    if {[llength $edges]} break
  }
  set edges [lsort -unique $edges]
  if {$edges ni {rise fall}} {
    give_up "no single active edge at [get_full_name $sink] ([get_property [get_cells -of_objects $sink] ref_name])"
  }
  return $edges
}

# Whether a pin is reached from the clock's source through an odd number of inversions. Each cell on
# the way must pass the clock through a unate arc. The parity of each driver is kept, since the sinks
# share their trees.
set parities {}
proc inverted {clock pin} {
  set driver [driver_of [net_of $pin]]
  if {![llength $driver]} {
    return 0
  }
  set key "$clock [get_full_name $driver]"
  if {[dict exists $::parities $key]} {
    return [dict get $::parities $key]
  }
  set input {}
  foreach candidate [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
    if {$clock in [lmap item [get_property $candidate clocks] {get_name $item}]} {
      set input $candidate
      break
    }
  }
  if {$input eq {}} {
    give_up "cannot follow $clock back through [get_full_name $driver]"
  }
  set senses [lsort -unique [lmap edge [get_timing_edges -from $input -to $driver] {get_property $edge sense}]]
  switch -- $senses {
    positive_unate {set parity [inverted $clock $input]}
    negative_unate {set parity [expr {![inverted $clock $input]}]}
    default {
      give_up "$clock passes [get_full_name $input] to [get_full_name $driver] through no unate arc ($senses)"
    }
  }
  dict set ::parities $key $parity
  return $parity
}

proc spread {times} {
  set values [dict values $times]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc latest {times} {
  lindex [lsort -real -decreasing -stride 2 -index 1 $times] 0
}

proc earliest {times} {
  lindex [lsort -real -increasing -stride 2 -index 1 $times] 0
}

# targets
set fclk_insertion 640.0
set partition_skew 60.0
set block_skew 120.0
set lane_insertion 100.0
set lane_skew 20.0

set prefixes [expr {$level eq "aiu" ? {u_chan0/ u_chan1/ u_chan2/ u_chan3/ u_port0/ u_port1/ u_port2/ u_port3/} : {{}}}]
set port_prefixes [dict get {aiu_chan {{}} aiu_port {} aiu {ch0_ ch1_ ch2_ ch3_}} $level]

# The tree targets are set at the slow corner, in functional mode.
if {$corner eq "slow" && $mode eq "func"} {

  # fclk
  lassign [clock_tree [get_property [get_clocks fclk] sources]] cells pins sinks
  if {![llength $sinks]} {
    give_up "fclk reaches no clock pin"
  }
  set times [insertion fclk $sinks]
  set worst [latest $times]
  judge [expr {[dict get $times $worst] <= $fclk_insertion}] [format "fclk insertion %.1f ps at most %.0f (%d sinks, latest %s)" \
    [dict get $times $worst] $fclk_insertion [dict size $times] $worst]
  if {$level eq "aiu"} {
    judge [expr {[spread $times] <= $block_skew}] [format "fclk skew %.1f ps block-wide, at most %.0f (%s to %s)" \
      [spread $times] $block_skew [earliest $times] $worst]
  }
  foreach prefix $prefixes {
    set inside [dict filter $times key "$prefix*"]
    set name [expr {$level eq "aiu" ? [string trimright $prefix /] : "the partition"}]
    if {![dict size $inside]} {
      give_up "fclk reaches no clock pin in $name"
    }
    judge [expr {[spread $inside] <= $partition_skew}] [format "fclk skew %.1f ps within %s, at most %.0f (%d sinks, %s to %s)" \
      [spread $inside] $name $partition_skew [dict size $inside] [earliest $inside] [latest $inside]]
  }

  # rx lane clocks
  foreach port_prefix $port_prefixes {
    for {set lane 0} {$lane < 8} {incr lane} {
      set clock ${port_prefix}rx_lane$lane
      lassign [clock_tree [get_property [get_clocks $clock] sources]] cells pins sinks
      if {![llength $sinks]} {
        give_up "$clock reaches no clock pin"
      }
      set times [insertion $clock $sinks]
      set worst [latest $times]
      judge [expr {[dict get $times $worst] <= $lane_insertion}] [format "%s insertion %.1f ps at most %.0f (%d sinks)" \
        $clock [dict get $times $worst] $lane_insertion [dict size $times]]
      judge [expr {[spread $times] <= $lane_skew}] [format "%s skew %.1f ps at most %.0f" $clock [spread $times] $lane_skew]
      set other {}
      foreach cell $cells {
        if {![string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
          lappend other "[get_full_name $cell] ([get_property $cell ref_name])"
        }
      }
      set text "$clock: [llength $cells] clock cells, [llength $other] not SLVT"
      if {[llength $other]} {
        append text " (such as [join [lrange $other 0 1] {, }])"
      }
      judge [expr {[llength $other] == 0}] $text
    }
  }
}

# clock-path slew
# The timer has no query for a slew limit, so the SDC's set_max_transition lines are read from its text.
# A limit without -data_path binds the clock paths of the clocks it names, or of every clock.
set channel [open $sdc_file]
set text [read $channel]
close $channel
regsub -all {\\\n} $text " " text
set limits {}
foreach line [split $text \n] {
  if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments]} continue
  set words [regexp -all -inline {\[[^\]]*\]|\S+} $arguments]
  set options [lsearch -all -inline -glob $words -*]
  set rest [lsearch -all -inline -not -glob $words -*]
  set value [lindex $rest 0]
  set unknown [lsearch -all -inline -not -regexp $options {^-(clock_path|data_path|rise|fall)$}]
  if {![string is double -strict $value] || [llength $unknown]} {
    give_up "cannot read the slew limit in $sdc_file: $line"
  }
  if {"-data_path" in $options} continue
  set objects [uplevel #0 [list subst [join [lrange $rest 1 end]]]]
  if {[catch {get_clocks -quiet $objects} clocks] || ![llength $clocks]} {
    set clocks [all_clocks]
  }
  foreach clock $clocks {
    set name [get_name $clock]
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
      dict set limits $name $value
    }
  }
}

if {![dict size $limits]} {
  puts "note  $sdc_file sets no slew limit on clock paths, so clock-pin slew is not measured ($corner, $mode)"
}
dict for {name limit} $limits {
  set clock [get_clocks $name]
  if {[get_property $clock is_generated]} continue
  lassign [clock_tree [get_property $clock sources]] cells pins sinks
  if {![llength $sinks]} {
    give_up "$name reaches no clock pin"
  }
  set worst 0.0
  set where ""
  foreach pin [concat $pins $sinks] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      give_up "no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  judge [expr {$worst <= $limit}] [format "%s clock-path slew %.1f ps at most %s over %d pins (%s, %s, worst at %s)" \
    $name $worst $limit [llength [concat $pins $sinks]] $corner $mode $where]
}

finish
