# aiu_chan clock trees and timing repair

source flow/common.tcl
source flow/scan_stitch.tcl
set build $::env(BUILD_DIR)

read_db $build/5_place.odb
read_sdc $::env(SDC)
set_wire_values
set_routing_layers -signal M2-M6 -clock M2-M6
set block [ord::get_db_block]

# register file clocks
# Left on the net, the ten register files get a macro tree of their own and are clocked well before
# the flops. Their clock pins are taken off for the build and hung on the register tree after it.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_pins $iterm
    $iterm disconnect
  }
}

# return lane clocks
# Each lane's clock mux is taken off its rx_clk pin while the other trees are built, so that the tree
# builder leaves the lanes alone; their single level of buffers is built below.
set lane_muxes {}
for {set lane 0} {$lane < 8} {incr lane} {
  set mux [$block findInst "u_rx.g_lane\\\[$lane\\\].u_lane.u_clock_mux.u_mux"]
  set pin [$mux findITerm A1]
  lappend lane_muxes $mux [$pin getNet]
  $pin disconnect
}

# trees
# Every tree is built of SLVT buffers.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 {*}$cts_args

# register leaves of fclk
# A leaf counts only if it lies on the ungated part of the tree, since the register files and the
# lane launch flops must not be gated.
proc register_leaves {root} {
  set pending [list [[[[ord::get_db_block] findInst $root] findITerm Y] getNet]]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match SDFH* $master]} {
        lappend leaves $net
      }
    }
  }
  lsort -unique $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}

# register file leaves
# Each register file gets a leaf buffer of its own, fed from the net above the nearest register leaf.
# Hung on that leaf itself, its long pin wire made the leaf's flops and the macro 50 ps late. Its two
# clock pins take 25 fF each, hence the large buffer.
set leaves [register_leaves u_fclk_mux.u_mux]
puts "cts: [llength $leaves] ungated register leaves of fclk"
set macros {}
foreach iterm $macro_pins {
  dict lappend macros [$iterm getInst] $iterm
}
set index 0
dict for {macro pins} $macros {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net $leaves {
    set gap [distance [net_driver $net] $x $y]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  set parent [[[net_driver $best] findITerm A] getNet]
  set buffer [scan_cell regfile_clkbuf$index BUFx16f_ASAP7_75t_SL $x $y]
  [$buffer findITerm A] connect $parent
  set net [scan_net regfile_clk$index]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  incr index
}

# return lane trees
# The top's port buffer in front of each rx_clk pin stands for the first level of a lane's tree, so
# inside the partition the clock mux drives one level of SLVT buffers, each at the centre of a group
# of about 80 registers. The groups come from halving the lane's registers along the longer side of
# their box until there are four. The mux moves to the centre of the lane. Eight groups, or eight
# smaller buffers, load the mux more and came out 8 to 25 ps later at the slow corner.
proc split_sinks {sinks parts} {
  if {$parts == 1 || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ranked [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $index] $iterm}]]
  set ranked [lmap item $ranked {lindex $item 1}]
  set half [expr {[llength $ranked] / 2}]
  concat [split_sinks [lrange $ranked 0 [expr {$half - 1}]] [expr {$parts / 2}]] \
    [split_sinks [lrange $ranked $half end] [expr {$parts / 2}]]
}

set lane_groups 4
foreach {mux clock_net} $lane_muxes {
  [$mux findITerm A1] connect $clock_net
  set lane_net [[$mux findITerm Y] getNet]
  set sinks {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$lane_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks $iterm
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $mux setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  set lane [regsub -all {\D} [$clock_net getName] {}]
  set index 0
  foreach group [split_sinks $sinks $lane_groups] {
    set group_x 0
    set group_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr group_x $x
      incr group_y $y
    }
    set buffer [scan_cell rx_lane${lane}_clkbuf$index BUFx16f_ASAP7_75t_SL \
      [expr {$group_x / [llength $group]}] [expr {$group_y / [llength $group]}]]
    [$buffer findITerm A] connect $lane_net
    set net [scan_net rx_lane${lane}_clk$index]
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    incr index
  }
  puts "cts: rx_lane$lane takes [llength $sinks] registers through $index buffers"
}

# request lane leaves
# Each lane's launch flops, its enable flop and its forwarded-clock gate share one leaf of their own,
# so that data and forwarded clock leave the tree at the same time. The leaf hangs on the net that fed
# most of the lane's sinks, which keeps it at the depth of the other leaves.
proc lane_leaf {lane} {
  set block [ord::get_db_block]
  set sinks {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_tx\\.u_lane$lane\\.(launch|lane_enable)" [$inst getName]]} {
      lappend sinks [$inst findITerm CLK]
    }
  }
  lappend sinks [[$block findInst u_tx.u_lane$lane.u_gate.u_icg] findITerm CLK]

  set drivers {}
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    dict incr drivers [net_driver [$iterm getNet]]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set common [lindex [lsort -integer -decreasing -stride 2 -index 1 $drivers] 0]
  set parent [[lindex $sinks 0] getNet]
  if {[string match BUF* [[$common getMaster] getName]]} {
    set parent [[$common findITerm A] getNet]
  }

  set leaf [scan_cell tx_lane${lane}_clkbuf BUFx12f_ASAP7_75t_SL \
    [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
  [$leaf findITerm A] connect $parent
  set net [scan_net tx_lane${lane}_clk]
  [$leaf findITerm Y] connect $net
  foreach iterm $sinks {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    set driver [net_driver $old]
    if {[llength [$old getITerms]] == 1 && [string match BUF* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
}
for {set lane 0} {$lane < 8} {incr lane} {
  lane_leaf $lane
}

# request lane window
# Every bit of a lane gets the same cells from its launch flop to its pin (SLVT flop and inverter, LVT
# output buffer), and the gate's clock comes through one LVT buffer. Mixed flop thresholds spread
# a lane's bits by 20 ps, and without the buffer the forwarded edge comes about 20 ps early at SS,
# which leaves under 10 ps of the 270 ps window on either side. The cells are kept from repair.
# Placement may rebuffer a bit's net (tx_data0[39] came out as two buffers and an inverter at the pin,
# 30 ps later than the rest of its lane). Such a chain keeps its first and last cells, as the inverter
# and the output buffer, and loses the cells between them.
set db [ord::get_db]
set kept {}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach port [$block getBTerms] {
    if {![string match "tx_data$lane\\\[*" [$port getName]]} continue
    set chain {}
    set net [$port getNet]
    while {[set inst [net_driver $net]] ne ""} {
      lappend chain $inst
      if {[string match SDFH* [[$inst getMaster] getName]]} break
      set net [[$inst findITerm A] getNet]
    }
    set flop [lindex $chain end]
    set output [lindex $chain 0]
    set inverter [lindex $chain end-1]
    set single 1
    foreach inst [lrange $chain 1 end-1] {
      if {[llength [[[$inst findITerm Y] getNet] getITerms]] != 2} {
        set single 0
      }
    }
    if {[llength $chain] > 3 && $single} {
      puts "cts: [$port getName] has [expr {[llength $chain] - 1}] cells to its launch flop, kept to two"
      [$output findITerm A] disconnect
      [$output findITerm A] connect [[$inverter findITerm Y] getNet]
      foreach inst [lrange $chain 1 end-2] {
        set dead [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $dead
      }
      set chain [list $output $inverter $flop]
    }
    foreach inst $chain {
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        $inst swapMaster [$db findMaster SDFHx1_ASAP7_75t_SL]
      } elseif {$inst eq $inverter && [llength $chain] == 3} {
        $inst swapMaster [$db findMaster INVx2_ASAP7_75t_SL]
      } elseif {$inst eq $output && [llength $chain] == 3} {
        $inst swapMaster [$db findMaster BUFx6f_ASAP7_75t_L]
      } elseif {[string match INV* $master]} {
        $inst swapMaster [$db findMaster INVx2_ASAP7_75t_SL]
      } else {
        $inst swapMaster [$db findMaster BUFx6f_ASAP7_75t_L]
      }
      lappend kept $inst
    }
  }

  set gate [$block findInst u_tx.u_lane$lane.u_gate.u_icg]
  set clock [$gate findITerm CLK]
  set leaf_net [$clock getNet]
  lassign [$gate getLocation] x y
  set delay [scan_cell tx_lane${lane}_clkdly BUFx2_ASAP7_75t_L $x $y]
  $clock disconnect
  [$delay findITerm A] connect $leaf_net
  set delayed [scan_net tx_lane${lane}_gate_clock]
  [$delay findITerm Y] connect $delayed
  $clock connect $delayed
  lappend kept $delay [$block findInst tx_lane${lane}_clkbuf]
}
detailed_placement

# A launch flop's QN also feeds the next flop's SI, which may need a hold buffer, so its net stays free.
foreach inst $kept {
  $inst setDoNotTouch 1
  if {[string match SDFH* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# timing repair
# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

save_stage $build 6_cts
set stage cts
source flow/aiu_chan/stage_reports.tcl
