# aiu_chan scan chains: eight chains of equal length, stitched by location

source flow/scan_stitch.tcl

set block [ord::get_db_block]
set chains 8

# clock roots
# In test mode each clock mux passes scan_clk, but every mux drives a tree of its own.
set fclk_root u_fclk_mux.u_mux
set ring_root u_ring_clk_mux.u_mux
set lane_roots {}
for {set lane 0} {$lane < $chains} {incr lane} {
  lappend lane_roots "u_rx.g_lane\\\[$lane\\\].u_lane.u_clock_mux.u_mux"
}
set domains [scan_clock_roots [concat $fclk_root $ring_root $lane_roots]]

# flops left out
# The first stage of every synchronizer keeps its own QN on SI. In a chain it would feed the next
# flop's SI or a lockup latch, which the crossing check takes as a second load of that stage.
set excluded {}
set groups {}
dict for {flop root} $domains {
  if {[regexp {(sync|_reset)\.stage1\$} $flop]} {
    lappend excluded $flop
  } else {
    dict lappend groups $root [$block findInst $flop]
  }
}

# chain plan
# Chain k takes the flops of return lane k and, chain 0, the ring node. The fclk flops fill every chain
# to the same length. A few of them next to each scan port start and end the chain, so that the port
# paths, which get the top interface's budget in functional mode, stay short. The rest go in bands
# from the top of the partition down: a chain runs through the west half of its band, down to its
# lane and back through the east half.
set total 0
dict for {root insts} $groups {
  incr total [llength $insts]
}
set fclk_flops [dict get $groups $fclk_root]
set ends 4
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [scan_nearest $fclk_flops [scan_port_point "scan_in\[$chain\]"] $ends] heads($chain) fclk_flops
  lassign [scan_nearest $fclk_flops [scan_port_point "scan_out\[$chain\]"] $ends] tails($chain) fclk_flops
}
set fclk_flops [lsort -command {apply {{a b} {
  expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}
}}} $fclk_flops]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

set strip 2.16
set taken 0
# Names are written as in the Verilog netlist, without the database's escapes.
file mkdir $build/reports
set record [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set lane_flops [scan_serpentine [dict get $groups [lindex $lane_roots $chain]] 1.08]
  set ring_flops {}
  if {$chain == 0} {
    set ring_flops [scan_serpentine [dict get $groups $ring_root] $strip]
  }
  set share [expr {$length - [llength $lane_flops] - [llength $ring_flops] - 2 * $ends}]
  set west {}
  set east {}
  foreach inst [lrange $fclk_flops $taken [expr {$taken + $share - 1}]] {
    if {[lindex [$inst getLocation] 0] < $middle} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  incr taken $share

  set order [lmap inst [concat $heads($chain) $ring_flops [scan_serpentine $west $strip] $lane_flops \
    [lreverse [scan_serpentine $east $strip]] [lreverse $tails($chain)]] {$inst getName}]
  set names [stitch_scan_chain scan$chain "scan_in\[$chain\]" "scan_out\[$chain\]" $order $domains \
    DLLx1_ASAP7_75t_R BUFx4_ASAP7_75t_R]
  puts $record [string map {\\ {}} "$chain [join $names]"]
  puts "scan: chain $chain, [llength $order] flops, [regexp -all {lockup:} $names] lockup latches"
}
close $record

puts "scan: [llength $excluded] synchronizer first stages left out of the chains"
set listing [open $build/reports/scan_excluded.txt w]
puts $listing [string map {\\ {}} [join [lsort $excluded] \n]]
close $listing
