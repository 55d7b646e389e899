# aiu_chan scan clock balance and hold repair in shift mode

source flow/common.tcl
source flow/scan_stitch.tcl
set build $::env(BUILD_DIR)

read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -placement
set block [ord::get_db_block]

# scan clock legs of the return lanes
# Placement buffers the scan_clk net to the eight lane muxes as a plain signal, and left a chain of
# three small repeaters with up to 160 ps of slew, and the lanes, set level with the fclk tree here,
# came out 90 ps behind it at the slow corner once routed. The lane muxes take a leg of their own
# instead: a repeater halfway from the port buffer, a buffer at the muxes' centre and one for each row
# of four lanes, so that no wire of the leg runs far from its driver. The old chain, left without
# loads, goes.
set fclk_mux [$block findInst u_fclk_mux.u_mux]
set root_net [[$fclk_mux findITerm B1] getNet]
set lane_pins {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] root_x root_y
  }
}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend lane_pins [[$block findInst "u_rx.g_lane\\\[$lane\\\].u_lane.u_clock_mux.u_mux"] findITerm B1]
}
proc centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}
lassign [centre $lane_pins] centre_x centre_y
set rows {}
foreach pin $lane_pins {
  lassign [[$pin getInst] getLocation] x y
  dict lappend rows [expr {$y < $centre_y ? "low" : "high"}] $pin
}
set old_nets [lsort -unique [lmap pin $lane_pins {$pin getNet}]]

set leg_cells {}
set leg_nets {}
proc leg_buffer {name x y input} {
  set buffer [scan_cell $name BUFx12f_ASAP7_75t_SL $x $y]
  [$buffer findITerm A] connect $input
  set net [scan_net ${name}_out]
  [$buffer findITerm Y] connect $net
  lappend ::leg_cells $buffer
  lappend ::leg_nets $net
  return $net
}
set middle_net [leg_buffer lane_scan_repeater [expr {($root_x + $centre_x) / 2}] [expr {($root_y + $centre_y) / 2}] \
  $root_net]
set centre_net [leg_buffer lane_scan_driver $centre_x $centre_y $middle_net]
dict for {row pins} $rows {
  lassign [centre $pins] x y
  set net [leg_buffer lane_scan_$row $x $y $centre_net]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

set pending $old_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq $root_net || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    lappend pending $input
  }
  odb::dbNet_destroy $net
}
estimate_parasitics -placement

# scan clock balance
# In shift mode every tree hangs from scan_clk, and the D pins of the scan flops keep their hold
# checks. The trees' mean arrivals then lie up to 190 ps apart (the ring's shortest, the far return
# lanes' longest), and functional paths between the domains would miss hold by as much. Each mux takes
# scan_clk through a chain of buffers until its registers come within half a buffer of the latest tree.
# The lanes aim 40 ps before the other trees, because their data inputs count from the mean arrival,
# which the fclk tree sets, and the reset request comes from fclk registers over a short path, while the
# reads of their FIFO words by the fclk registers keep over 30 ps of hold at the fast corner.
set lane_lead 40.0
set fclk_root u_fclk_mux.u_mux
set roots [list u_ring_clk_mux.u_mux]
for {set lane 0} {$lane < 8} {incr lane} {
  lappend roots "u_rx.g_lane\\\[$lane\\\].u_lane.u_clock_mux.u_mux"
}
set domains [scan_clock_roots [concat $fclk_root $roots]]
set flops {}
dict for {flop root} $domains {
  dict lappend flops $root [get_pins "$flop/CLK"]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

set target 0.0
foreach root [concat $fclk_root $roots] {
  set lead [expr {[string match u_rx.* $root] ? $lane_lead : 0.0}]
  set target [tcl::mathfunc::max $target [expr {[mean_arrival [dict get $flops $root]] + $lead}]]
}
puts [format "shift: latest tree at %.1f ps" $target]
foreach root [concat $fclk_root $roots] {
  set mux [$block findInst $root]
  lassign [$mux getLocation] x y
  set count 0
  set arrival [mean_arrival [dict get $flops $root]]
  set aim [expr {[string match u_rx.* $root] ? $target - $lane_lead : $target}]
  set step 20.0
  while {$count < 16 && $arrival + $step / 2 < $aim} {
    set before $arrival
    set pin [$mux findITerm B1]
    set net [$pin getNet]
    set name [string map {\\ {} [ {} ] {} . _} $root]_scan_delay$count
    set buffer [scan_cell $name BUFx2_ASAP7_75t_R $x $y]
    $pin disconnect
    [$buffer findITerm A] connect $net
    set delayed [scan_net ${name}_out]
    [$buffer findITerm Y] connect $delayed
    $pin connect $delayed
    incr count
    estimate_parasitics -placement
    set arrival [mean_arrival [dict get $flops $root]]
    set step [expr {$arrival - $before}]
  }
  puts [format "shift: %s registers at %.1f ps after %d buffers" $root $arrival $count]
}
detailed_placement

# The legs are a plain signal in functional mode, where repair would buffer them again.
foreach inst $leg_cells {
  $inst setDoNotTouch 1
}
foreach net $leg_nets {
  $net setDoNotTouch 1
}

# hold repair
# Later repairs time the functional mode alone, where these buffers look idle, and took out a quarter
# of them. They are kept from repair.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
estimate_parasitics -placement

# The lanes' data inputs are repaired as if they came 25 ps earlier, because the scan legs, timed here on
# estimated wires, reached the lanes up to 20 ps later against the mean arrival at the fast corner once
# routed, and these inputs keep over 50 ps of functional setup.
set lane_inputs [get_ports rx_data*]
set_input_delay {*}[at_mean_arrival scan_clk] -min -25 $lane_inputs
repair_timing -hold -hold_margin 2
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $lane_inputs
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
check_placement

save_stage $build 6_1_shift

set reports $build/reports
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end > $reports/shift_hold_$corner.txt
}
report_worst_slack -min -digits 1 > $reports/shift_summary.txt
