# aiu_port scan chains: eight chains of equal length, stitched by location

source flow/scan_stitch.tcl

set block [ord::get_db_block]
set chains 8

# clock root
# The partition has one tree, behind the clock mux that fclk enters.
set fclk_root ""
foreach iterm [[[$block findBTerm fclk] getNet] getITerms] {
  if {[string match AO22* [[[$iterm getInst] getMaster] getName]]} {
    set fclk_root [[$iterm getInst] getName]
  }
}
if {$fclk_root eq ""} {
  error "chains: no clock mux on fclk"
}
set domains [scan_clock_roots [list $fclk_root]]

# flops left out
# The first stage of every synchronizer keeps its own QN on SI. In a chain it would feed the next
# flop's SI or a lockup latch, which the crossing check takes as a second load of that stage.
set excluded {}
set flops {}
dict for {flop root} $domains {
  if {[regexp {(sync|_reset)\.stage1\$} $flop]} {
    lappend excluded $flop
  } else {
    lappend flops [$block findInst $flop]
  }
}

# chain plan
# A few flops next to each scan port start and end its chain, so that the port paths, which get the
# top interface's budget in functional mode, stay short. The rest go in eight bands from the top of
# the partition down: a chain runs down through the west half of its band and back up through the
# east half, towards its scan output on the east edge.
set total [llength $flops]
set ends 4
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [scan_nearest $flops [scan_port_point "scan_in\[$chain\]"] $ends] heads($chain) flops
  lassign [scan_nearest $flops [scan_port_point "scan_out\[$chain\]"] $ends] tails($chain) flops
}
set flops [lsort -command {apply {{a b} {
  expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}
}}} $flops]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

set strip 2.16
set taken 0
# Names are written as in the Verilog netlist, without the database's escapes.
file mkdir $build/reports
set record [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set share [expr {$length - 2 * $ends}]
  set west {}
  set east {}
  foreach inst [lrange $flops $taken [expr {$taken + $share - 1}]] {
    if {[lindex [$inst getLocation] 0] < $middle} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  incr taken $share

  set order [lmap inst [concat $heads($chain) [scan_serpentine $west $strip] \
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
