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

# scan clock balance
# In shift mode every tree hangs from scan_clk, and the D pins of the scan flops keep their hold
# checks. The trees' mean arrivals then lie up to 190 ps apart (the ring's shortest, the far return
# lanes' longest), and functional paths between the domains would miss hold by as much. Each mux takes
# scan_clk through a chain of buffers until its registers come within half a buffer of the latest tree.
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
  set target [tcl::mathfunc::max $target [mean_arrival [dict get $flops $root]]]
}
puts [format "shift: latest tree at %.1f ps" $target]
foreach root [concat $fclk_root $roots] {
  set mux [$block findInst $root]
  lassign [$mux getLocation] x y
  set count 0
  set arrival [mean_arrival [dict get $flops $root]]
  set step 20.0
  while {$count < 16 && $arrival + $step / 2 < $target} {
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

# hold repair
# Later repairs time the functional mode alone, where these buffers look idle, and took out a quarter
# of them. They are kept from repair.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
estimate_parasitics -placement
repair_timing -hold -hold_margin 2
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
