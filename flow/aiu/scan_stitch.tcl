# aiu scan chains, stitched by location after global placement

source flow/scan_stitch.tcl

set block [ord::get_db_block]
set chain_count 8
set latch_master DLLx1_ASAP7_75t_R
set partitions {u_chan0 u_chan1 u_chan2 u_chan3 u_port0 u_port1 u_port2 u_port3}

# clock trees
# Every scan flop hangs below the fclk or the ring_clk root mux, gates included. A flop found under
# neither would shift on a clock that the chain does not know, so the stage stops.
set domains [scan_clock_roots {u_fclk_mux.u_mux u_ring_clk_mux.u_mux}]
set ring_flops {}
set fabric_flops {}
set excluded {}
set stray 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]

  # The first stage of every synchronizer keeps its own QN on SI. In a chain it would feed the next
  # flop's SI or a lockup latch, which the crossing check takes as a second load of that stage.
  if {[regexp {(sync|_reset)\.stage1\$} $name]} {
    lappend excluded $name
    continue
  }
  if {![dict exists $domains $name]} {
    incr stray
    continue
  }
  if {[dict get $domains $name] eq "u_ring_clk_mux.u_mux"} {
    lappend ring_flops $inst
  } else {
    lappend fabric_flops $inst
  }
}
if {$stray} {
  error "scan: $stray scan flops below neither clock root"
}

# order
# The fclk flops run in 10 um strips, so each chain covers one band of the die. The few ring_clk
# flops stand in chain 0 after its first fclk flop: scan_in is timed against fclk in functional
# mode, and a ring_clk flop straight after it would put the input budget and the wire from the pin
# under the one-period bound of the fclk to ring_clk crossing.
set fabric_order [scan_serpentine $fabric_flops 10.0]
set order [lmap inst [concat [lrange $fabric_order 0 0] [scan_serpentine $ring_flops 10.0] \
  [lrange $fabric_order 1 end]] {
  $inst getName
}]
set length [expr {int(ceil(double([llength $order]) / $chain_count))}]

# chains
# Each chain runs from scan_in[k] through its share of the top's flops into scan_in[k] of u_chan0,
# which the RTL already chains through the other channel partitions and then the port partitions to
# scan_out[k]. The partition's tree is not the top's, so a lockup latch always stands before its scan
# input.
file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
puts $report "# Scan chains of aiu from scan_in to scan_out, written by flow/aiu/scan_stitch.tcl"
set first_partition [$block findInst [lindex $partitions 0]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set target [$first_partition findITerm scan_in\[$chain\]]
  set data [$target getNet]
  $target disconnect
  set record {}
  set previous ""
  set latches 0
  foreach flop $flops {
    set inst [$block findInst $flop]
    if {$previous ne "" && [dict get $domains $previous] ne [dict get $domains $flop]} {
      set data [scan_lockup scan$chain [incr latches] $previous $data $latch_master]
      lappend record scan${chain}_lockup$latches
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $data
    set data [[$inst findITerm QN] getNet]
    lappend record $flop
    set previous $flop
  }
  if {$previous ne ""} {
    set data [scan_lockup scan$chain [incr latches] $previous $data $latch_master]
    lappend record scan${chain}_lockup$latches
  }
  $target connect $data
  puts $report [join [concat $chain $record $partitions] " "]
  puts "scan: chain $chain with [llength $flops] top flops and $latches lockup latches"
}
close $report

puts "scan: [llength $excluded] synchronizer first stages left out of the chains"
set listing [open $build/reports/scan_excluded.txt w]
puts $listing [string map {\\ {}} [join [lsort $excluded] \n]]
close $listing
