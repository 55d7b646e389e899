# aiu clock trees and timing repair

source flow/common.tcl
source flow/aiu/partitions.tcl
source flow/aiu/repair.tcl
set build $::env(BUILD_DIR)

read_db $build/5_place.odb
read_partitions
read_sdc $::env(SDC)
set_wire_values
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]

# metadata macro clock
# Left on fclk, the metadata macro gets a macro tree of its own and is clocked well before the
# registers. Its clock pin comes off for the build and goes onto the nearest register leaf after it.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set iterm [$inst findITerm clk]
  lappend memory_pins $iterm
  $iterm disconnect
}

# scan clock
# scan_clk is no clock in functional mode. It is declared for the build alone, so that its net to the
# two root muxes and the eight partitions gets a tree of its own.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# trees
# The partitions' timing views give the latency inside them, which the builder takes into account, so
# the top's registers are balanced to the mean arrival at the partitions' flops.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 {*}$cts_args

# macro onto the tree
# The macro goes on the net that feeds its nearest register leaf, one buffer ahead of the registers.
# On the leaf itself the join memories were clocked up to 80 ps after the registers, and hold repair
# put a string of about ten buffers before each of their data inputs. Only leaves on the ungated part
# of the fclk tree count, since the macro has an enable of its own.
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

set leaves [register_leaves u_fclk_mux.u_mux]
puts "cts: [llength $leaves] ungated register leaves of fclk"
foreach iterm $memory_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net $leaves {
    lassign [[net_driver $net] getLocation] leaf_x leaf_y
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  set parent [[[net_driver $best] findITerm A] getNet]
  $iterm connect $parent
  puts "cts: [[$iterm getInst] getName] on [$parent getName], [format %.1f [expr {$best_gap / 1000.0}]] um from the leaf"
}
detailed_placement

# request lane data
# A lane's data and forwarded clock leave the channel partition on the same fclk edge, and the window
# at the pins leaves setup and hold together only a few ps. The hold repair put a buffer of about
# 24 ps on many of the data nets between the partition pins and their port buffers, which took it off
# output setup (-21.3 ps at the slow corner on the layout of run record 36), where hold kept 2.7 ps
# without it. These nets are kept out of every repair, as the nets from the port buffers to the pins are.
set lane_nets 0
foreach bterm [$block getBTerms] {
  if {![string match ch*_tx_data* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    [[[$iterm getInst] findITerm A] getNet] setDoNotTouch 1
    incr lane_nets
  }
}
puts "cts: $lane_nets request lane data nets kept out of repair"

# timing repair
# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

save_stage $build 6_cts
source flow/aiu/cts_reports.tcl
