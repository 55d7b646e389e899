# aiu_chan repeaters at the return data pins, on the routed layout

source flow/common.tcl
source flow/scan_stitch.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal M2-M6 -clock M2-M6
set block [ord::get_db_block]

# return data pins
# The top takes cr_rdata over long wires to its return transport registers. About 60 of the port
# buffers stand 40 to 80 um inside the partition, next to the read data, and drive the top's wire
# through their own. On the layout of run record 37 the top then read up to 379 ps of slew at such a
# pin (cr_rdata[37], 76 um from its buffer). Each of these pins gets a repeater beside it.
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [$inst getLocation]
}
set changed {}
foreach port [$block getBTerms] {
  if {![string match "cr_rdata*" [$port getName]]} continue
  set net [$port getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [scan_port_point [$port getName]] pin_x pin_y
  lassign [[$driver getInst] getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) < 40000} continue
  set name [string map {[ _ ] {}} [$port getName]]_repeater
  set core [$block getCoreArea]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 1000)}]
  set repeater [scan_cell $name BUFx4f_ASAP7_75t_SL $x $y]
  set inner [scan_net ${name}_in]
  $driver disconnect
  $driver connect $inner
  [$repeater findITerm A] connect $inner
  [$repeater findITerm Y] connect $net
  lappend changed $net $inner
}
puts "ports: [expr {[llength $changed] / 2}] return data pins get a repeater"
detailed_placement
check_placement

# Nets with a moved or new pin are routed again.
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend changed [$iterm getNet]
    }
  }
}
foreach net [lsort -unique $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/ports_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
check_antennas -report_file $reports/ports_antennas.rpt

save_stage $build 7_1_ports
