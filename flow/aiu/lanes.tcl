# aiu request lane balance on the routed layout

source flow/common.tcl
source flow/aiu/partitions.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/7_3_slew.odb
read_partitions
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_values
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/lanes.spef
foreach corner $corners {
  read_spef -corner $corner $build/lanes.spef
}

# port buffer threshold
# A request lane's data must hold 270 ps on both sides of its forwarded clock's edge at the pins, so
# setup and hold at the slow corner share only 1 to 4 ps between them. Each data bit leaves its channel
# partition through a port buffer of the same cell as its clock's, and on the routed top of run record
# 36 the data came early: hold missed by up to 11.0 ps where setup kept up to 14.3 ps. The buffers are
# laid out alike for the three thresholds, so each buffer takes the threshold that suits the slacks
# at both corners, with no change to the wiring, and every lane buffer stays out of repair, as
# placement left it.
proc lane_slacks {port} {
  set slacks {}
  foreach delay {max min} {
    set worst ""
    foreach corner $::corners {
      set path [lindex [find_timing_paths -to $port -path_delay $delay -corner $corner] 0]
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks $worst
  }
  return $slacks
}

# Of the thresholds that meet hold, the one with the most setup slack wins, and where none does, the
# one with the most hold slack.
proc better {candidate best} {
  lassign $candidate setup hold
  lassign $best best_setup best_hold
  if {$hold >= 0 && $best_hold >= 0} {
    return [expr {$setup > $best_setup}]
  }
  expr {$hold > $best_hold}
}

proc port_buffer {port} {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    if {[get_property $pin direction] eq "output"} {
      return [get_cells -of_objects $pin]
    }
  }
}

proc threshold_stem {buffer} {
  regexp {^(BUF\w+_ASAP7_75t_)(SL|L|R)$} [get_property $buffer ref_name] -> stem threshold
  return $stem
}

# Each data bit takes its best threshold with the lane's clock buffer as it stands.
proc fit_bits {ports} {
  set misses 0
  set worst_setup ""
  set choice {}
  foreach port $ports {
    set buffer [port_buffer $port]
    set stem [threshold_stem $buffer]
    set best ""
    foreach threshold {SL L R} {
      replace_cell $buffer $stem$threshold
      set slacks [lane_slacks $port]
      if {$best eq "" || [better $slacks $best_slacks]} {
        set best $threshold
        set best_slacks $slacks
      }
    }
    replace_cell $buffer $stem$best
    lappend choice $port $best $best_slacks
    lassign $best_slacks setup hold
    if {$hold < 0} {
      incr misses
    }
    if {$worst_setup eq "" || $setup < $worst_setup} {
      set worst_setup $setup
    }
  }
  list $misses $worst_setup $choice
}

# The clock buffer of a lane moves the window of all its bits, so each threshold of it is tried with
# the bits fitted to it, and the one with the fewest hold misses and then the best setup stays.
set report [open $reports/lanes_thresholds.txt w]
puts $report "port threshold setup_before hold_before setup_after hold_after"
set changed 0
foreach clock_port [get_ports ch*_tx_clk*] {
  regexp {ch(\d)_tx_clk(\d)} [get_full_name $clock_port] -> channel lane
  set ports [get_ports ch${channel}_tx_data$lane*]
  foreach port $ports {
    set before([get_full_name $port]) [lane_slacks $port]
    unset_dont_touch [port_buffer $port]
  }
  set clock_buffer [port_buffer $clock_port]
  unset_dont_touch $clock_buffer
  set clock_stem [threshold_stem $clock_buffer]
  set best ""
  foreach threshold {SL L R} {
    replace_cell $clock_buffer $clock_stem$threshold
    set fit [fit_bits $ports]
    lassign $fit misses worst_setup
    if {$best eq "" || $misses < $best_misses || ($misses == $best_misses && $worst_setup > $best_setup)} {
      set best $threshold
      set best_misses $misses
      set best_setup $worst_setup
      set best_fit [lindex $fit 2]
    }
  }
  replace_cell $clock_buffer $clock_stem$best
  set_dont_touch $clock_buffer
  puts $report [format "%s %s - - - -" [get_full_name $clock_port] $best]
  foreach {port threshold slacks} $best_fit {
    set buffer [port_buffer $port]
    replace_cell $buffer [threshold_stem $buffer]$threshold
    set_dont_touch $buffer
    if {$threshold ne "SL"} {
      incr changed
    }
    puts $report [format "%s %s %.1f %.1f %.1f %.1f" [get_full_name $port] $threshold \
      {*}$before([get_full_name $port]) {*}$slacks]
  }
}
close $report
puts "lanes: $changed request lane data buffers changed threshold"

save_stage $build 7_4_lanes
