# aiu_port clock tree and timing repair

source flow/common.tcl
source flow/scan_stitch.tcl
set build $::env(BUILD_DIR)

read_db $build/5_place.odb
read_sdc $::env(SDC)
set_wire_values
set_routing_layers -signal M2-M5 -clock M2-M5
set block [ord::get_db_block]

# clock root
set root ""
foreach iterm [[[$block findBTerm fclk] getNet] getITerms] {
  if {[string match AO22* [[[$iterm getInst] getMaster] getName]]} {
    set root [$iterm getInst]
  }
}

# join memory clocks
# Left on the net, the four memories get a macro tree of their own and are clocked well before the
# flops. Their clock pins are taken off for the build and hung on the register tree after it.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set iterm [$inst findITerm clk]
  lappend macro_pins $iterm
  $iterm disconnect
}

# inferred clock gates
# Synthesis maps the clock gates that it infers to the RVT ICGx2. About 11,500 of the 15,400 registers
# hang behind them, so their 27 to 42 ps at the slow corner set the depth to which the whole tree is
# balanced. They take the SLVT cell of the same footprint, as the wrapped gates have.
set db [ord::get_db]
set gate [$db findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_R"} {
    $inst swapMaster $gate
  }
}

# tree
# The tree is built of the channel partition's SLVT buffers, so that the top finds the same insertion
# at all eight partition fclk pins.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 {*}$cts_args

# register leaves
# A leaf counts only if it lies on the ungated part of the tree, since the memories must not be gated.
proc register_leaves {root} {
  set pending [list [[$root findITerm Y] getNet]]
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

# memory leaves
# Each memory gets a leaf buffer of its own at its clock pin, fed from the net above the nearest
# register leaf, which keeps it at the depth of the flops that write and read it.
set leaves [register_leaves $root]
puts "cts: [llength $leaves] ungated register leaves of fclk"
set index 0
foreach iterm $macro_pins {
  set box [$iterm getBBox]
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
  set buffer [scan_cell bank_clkbuf$index BUFx12f_ASAP7_75t_SL $x $y]
  [$buffer findITerm A] connect $parent
  set net [scan_net bank_clk$index]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr index
}
detailed_placement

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
source flow/aiu_port/stage_reports.tcl
