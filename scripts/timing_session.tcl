# One level's final netlist and parasitics at one corner and mode, for the own timing checks

set misses 0
set verdicts {}

proc judge {ok text} {
  set line [expr {$ok ? "pass  $text" : "FAIL  $text"}]
  puts $line
  lappend ::verdicts $line
  if {!$ok} {
    incr ::misses
  }
}

# A check that can't read its input ends at once as a miss.
proc give_up {text} {
  puts "FAIL  $text"
  puts "[expr {$::misses + 1}] targets missed"
  exit 1
}

proc input_path {name {file ""}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  set path [file join $::env($name) $file]
  if {![file readable $path] || [file isdirectory $path]} {
    give_up "cannot read $path ($name)"
  }
  return $path
}

# PARASITICS and its kin name either a folder of one SPEF a corner (SS.spef, FF.spef), as a sign-off run
# writes them, or the one SPEF of this session's corner.
proc parasitics_path {name} {
  if {[info exists ::env($name)] && [file isdirectory $::env($name)]} {
    return [input_path $name $::process.spef]
  }
  input_path $name
}

proc must {command} {
  if {[catch {uplevel #0 $command} message]} {
    give_up "[lindex $command 0] failed: $message"
  }
}

proc finish {} {
  if {$::misses} {
    puts "$::misses targets missed"
    exit 1
  }
  puts "all targets met"
  exit 0
}

# A number from a report, or a miss when the line is not there
proc report_value {text pattern what} {
  if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
    give_up "no $what in the timer's report"
  }
  return $value
}

# OpenSTA finds the net of a pin, but not of a port
proc net_of {object} {
  set name [get_full_name $object]
  if {[string first / $name] < 0 && [llength [get_ports -quiet $name]]} {
    return [get_nets -quiet $name]
  }
  get_nets -quiet -of_objects $object
}

foreach name {LEVEL CORNER} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$level ni {aiu_chan aiu_port aiu} || $corner ni {slow fast} || $mode ni {func shift}} {
  give_up "LEVEL, CORNER or MODE not understood ($level, $corner, $mode)"
}
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level/$mode.sdc"}]

# kit views
# Each session holds one corner, because with several loaded a forwarded clock's latency mixes them.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# netlists
# At the top both kinds of partition are linked from their own netlists (BLOCK_NETLIST for the channel
# partition, PORT_NETLIST for the port partition), so the design is timed flat. The hierarchy is kept,
# because the partitions' SPEF is read below their instances.
must [list read_verilog [input_path NETLIST]]
if {$level eq "aiu"} {
  must [list read_verilog [input_path BLOCK_NETLIST]]
  must [list read_verilog [input_path PORT_NETLIST]]
  must [list link_design -hier $level]
} else {
  must [list link_design $level]
}

# parasitics
must [list read_spef [parasitics_path PARASITICS]]
if {$level eq "aiu"} {
  foreach {prefix name} {u_chan BLOCK_PARASITICS u_port PORT_PARASITICS} {
    set block_spef [parasitics_path $name]
    for {set index 0} {$index < 4} {incr index} {
      must [list read_spef -path $prefix$index $block_spef]
    }
  }
}

# A SPEF read under a wrong path or for another netlist only warns, and the nets it misses are timed
# as bare pins. Drivers of nets without a load have no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> names partial]} {
  give_up "no parasitic annotation in the timer's report"
}
set bare {}
foreach name [split [string trim $names] \n] {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    give_up "cannot find $name of the parasitic annotation report"
  }
  set net [net_of $driver]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend bare $name
  }
}
if {[llength $bare] + $partial > 0} {
  give_up "[llength $bare] loaded nets without parasitics (such as [join [lrange $bare 0 2] {, }]) and $partial with a part\
    missing"
}

# constraints
# The SDC places its port budgets against the built tree only when this is set.
set ::clock_tree_built 1
must [list read_sdc $sdc_file]
set_propagated_clock [all_clocks]

# Walks a clock forward from a pin or port. Returns the instances that pass it on, every pin on the
# way, and the clock pins of the flops, latches and macros where it ends. At the top the walk enters a
# partition by the net that carries its pin's name inside.
proc clock_tree {source} {
  set cells {}
  set pins {}
  set sinks {}
  set seen {}
  set front [list [net_of $source]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [get_full_name $net]]} continue
      dict set seen [get_full_name $net] 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_hierarchical]} {
          set inner [get_nets -quiet [get_full_name $load]]
          if {![llength $inner]} {
            give_up "cannot follow the clock into [get_full_name $load]"
          }
          lappend next $inner
          continue
        }
        set inst [get_cells -of_objects $load]
        set outputs {}
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          if {[llength [get_property $output clocks]]} {
            lappend outputs $output
          }
        }
        if {[llength $outputs]} {
          if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
            lappend pins {*}$outputs
            foreach output $outputs {
              lappend next [net_of $output]
            }
          }
          lappend pins $load
        } elseif {[is_clock_pin $load]} {
          lappend sinks $load
        }
      }
    }
    set front $next
  }
  list $cells $pins $sinks
}

proc is_clock_pin {pin} {
  if {[get_property $pin is_register_clock]} {
    return 1
  }
  set cell [get_property [get_cells -of_objects $pin] liberty_cell]
  set port [get_lib_pins -quiet [get_full_name $cell]/[get_property $pin lib_pin_name]]
  expr {[llength $port] && [get_property $port is_clock]}
}

# The cell output that drives a net. Where a partition's output pin drives the net, the driver is looked
# for on the net inside, which carries the pin's name; where the net is that of a partition's input pin,
# it is looked for on the net outside.
proc driver_of {net} {
  set seen [list [get_full_name $net]]
  while {1} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical]} {
        if {[get_property $pin direction] eq "output"} {
          return $pin
        }
      } elseif {[get_property $pin direction] eq "output"} {
        set next [get_nets -quiet [get_full_name $pin]]
      }
    }
    set input [get_pins -quiet [get_full_name $net]]
    if {![llength $next] && [llength $input] && [get_property $input is_hierarchical] &&
        [get_property $input direction] eq "input"} {
      set next [get_nets -quiet -of_objects $input]
    }
    if {![llength $next] || [get_full_name $next] in $seen} {
      return {}
    }
    lappend seen [get_full_name $next]
    set net $next
  }
}

# Walks back from a clock pin to the clock's source. Returns the driver pins on the way, leaf first.
proc clock_drivers {pin} {
  set drivers {}
  while {1} {
    set driver [driver_of [net_of $pin]]
    if {![llength $driver]} {
      return $drivers
    }
    lappend drivers $driver
    set pin {}
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        set pin $input
        break
      }
    }
    if {$pin eq {}} {
      return $drivers
    }
  }
}

# The time of a pin's rising or falling edge, early, late or midway
proc edge_time {pin edge side} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    give_up "no arrival at [get_full_name $pin]"
  }
  dict get [list early $early late $late middle [expr {($early + $late) / 2.0}]] $side
}
