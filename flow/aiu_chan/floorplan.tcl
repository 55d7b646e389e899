# aiu_chan floorplan: outline, macro columns, pins and taps

source flow/common.tcl
set build $::env(BUILD_DIR)

read_verilog $::env(NETLIST)
link_design aiu_chan
read_sdc $::env(SDC)
set_wire_values
set block [ord::get_db_block]

# outline
# The width is set by the top's row of four partitions. The height is frozen with the RTL: the routed
# partition held 9,841 um2 of cells and macros (taps and fill aside), which is 64% of a core of 1,515
# sites by 697 rows. The scan netlist alone, before the tree and repair, is about 10% smaller.
set die_width 84.0
set core_space 1.08
set sites [expr {int(($die_width - 2 * $core_space) / 0.054)}]
set rows 697
initialize_floorplan -rows $rows -sites $sites -core_space $core_space -site $site
source $platform/openRoad/make_tracks.tcl
puts "outline: $sites sites x $rows rows for [format %.1f [scan_area [$block getInsts]]] um2 of the scan netlist's cells and macros"

set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# macro columns
# Write staging (under u_tx) stands on the west edge, mirrored so that its pins face east, and the
# return buffer (under u_rx) on the east edge with its pins facing west. Both columns are centred
# between the command inputs along the north edge and the lanes along the south edge. The macros are
# stacked 0.48 um apart, which is ten M4 tracks, so that their pins stay on tracks.
proc slice_order {insts} {
  lsort -command {apply {{a b} {
    regexp {g_slice\\?\[(\d+)} [$a getName] -> first
    regexp {g_slice\\?\[(\d+)} [$b getName] -> second
    expr {$first - $second}
  }}} $insts
}

set staging {}
set returns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {[string match u_tx.* [$inst getName]]} {
    lappend staging $inst
  } elseif {[string match u_rx.* [$inst getName]]} {
    lappend returns $inst
  }
}

set macro_width 8.36
set macro_height 28.0
set macro_pitch [expr {$macro_height + 0.48}]
set column_height [expr {4 * $macro_pitch + $macro_height}]
set column_bottom [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2}]
set index 0
foreach inst [slice_order $staging] {
  place_macro -macro_name [$inst getName] -orientation MY \
    -location [list $core_left [expr {$column_bottom + $index * $macro_pitch}]]
  incr index
}
set index 0
foreach inst [slice_order $returns] {
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [expr {$core_right - $macro_width}] [expr {$column_bottom + $index * $macro_pitch}]]
  incr index
}
foreach inst [concat $staging $returns] {
  $inst setPlacementStatus FIRM
}
set column_top [expr {$column_bottom + $column_height}]

# north pins: top interface, fclk in the middle
# About a thousand pins share this edge, so they alternate between M3 and M5.
set north [concat \
  [port_names cq0_*] [port_names cq1_*] [port_names cq_credit*] [port_names cr_credit*] \
  [port_names fab_rst_n] [port_names chan_idle] [port_names cr_valid] [port_names cr_ctx*] \
  [port_names cr_sector*] [port_names cr_write] [port_names cr_error] [port_names cr_cause*] \
  [port_names cr_ltag*] [port_names cr_rdata*]]
set north [linsert $north [expr {[llength $north] / 2}] fclk]
place_ports_along $north {M3 M5} [list 1.0 $die_top] [list [expr {$die_right - 1.0}] $die_top]

# south pins: request lanes west, return lanes east
# Each lane's clock sits in the middle of its data pins, so that all its wires run alike.
set lanes 8
set middle [expr {$die_right / 2}]
set lane_width [expr {($middle - 1.0) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set data [port_names tx_data$lane*]
  set names [concat [lrange $data 0 20] tx_clk$lane [lrange $data 21 end]]
  set start [expr {1.0 + $lane * $lane_width}]
  place_ports_along $names {M3 M5} [list [expr {$start + 0.2}] 0] [list [expr {$start + $lane_width - 0.2}] 0]

  set data [port_names rx_data$lane*]
  set names [concat [lrange $data 0 18] rx_clk$lane [lrange $data 19 end]]
  set start [expr {$middle + $lane * $lane_width}]
  place_ports_along $names {M3 M5} [list [expr {$start + 0.2}] 0] [list [expr {$start + $lane_width - 0.2}] 0]
}

# west and east pins: ring, scan and test
# They stand above the macro columns, at the same height on both edges, so that the ring and the
# scan chains cross the channel to the next partition straight.
set west [concat [port_names ring_clk] [port_names ring_rst_n] [port_names ring_in_valid] \
  [port_names ring_in_data*] [port_names scan_clk] [port_names test_mode] [port_names scan_en] \
  [port_names scan_in*] [port_names {chan_id[*]}]]
set east [concat [port_names ring_out_valid] [port_names ring_out_data*] [port_names scan_out*]]
set band_bottom [expr {$column_top + 4.0}]
set band_top [expr {$band_bottom + 8.0}]
place_ports_along $west {M4} [list 0 $band_bottom] [list 0 $band_top]
place_ports_along $east {M4} [list $die_right $band_bottom] [list $die_right $band_top]

# return lane regions
# Each lane's write side gets a region of its own near the lane's pins, so that one level of buffers
# reaches all of it (the placement stage names the members, since the scan step makes the flops anew).
# Lanes 1, 3, 5 and 7 take the rows right above their pins, lane 7 under the return buffer column.
# Lanes 0, 2, 4 and 6 take narrower regions above those, between the middle and the column, so that
# the request lanes' rows stay clear. The members fill about 150 um2, and the regions are near 280 um2,
# so that the FIFO words find room for their wires out of the region.
set low_width [expr {($core_right - $macro_width - 2.0 - $middle) / 3}]
set high_width [expr {($core_right - $macro_width - 2.0 - $middle) / 4}]
set low_height 27.0
set high_height 37.0
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane % 2} {
    set left [expr {$middle + ($lane / 2) * $low_width}]
    set right [expr {$left + $low_width}]
    set bottom $core_bottom
    set top [expr {$core_bottom + $low_height}]
    if {$lane == 7} {
      set top [expr {$column_bottom - 2.0}]
    }
  } else {
    set left [expr {$middle + ($lane / 2) * $high_width}]
    set right [expr {$left + $high_width}]
    set bottom [expr {$core_bottom + $low_height}]
    set top [expr {$bottom + $high_height}]
  }
  set region [odb::dbRegion_create $block rx_lane$lane]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  puts [format "region rx_lane%d: %.2f x %.2f um at (%.2f, %.2f)" $lane [expr {$right - $left}] \
    [expr {$top - $bottom}] $left $bottom]
}

# taps
# Rows stop 2 um short of the macros, which keeps that margin free of cells.
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

save_stage $build 2_floorplan
