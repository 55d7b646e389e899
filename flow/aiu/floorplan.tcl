# aiu floorplan: outline, both partition rows, the metadata macro, pins, channels and taps

source flow/common.tcl
source flow/aiu/partitions.tcl
set build $::env(BUILD_DIR)

read_partitions 1
read_verilog $::env(NETLIST)
link_design aiu
read_sdc $::env(SDC)
set_wire_values
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc by_name {insts} {
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}

# instances by kind
set rows_of [dict create aiu_chan {} aiu_port {}]
set metadata {}
set own {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $rows_of $master]} {
    dict lappend rows_of $master $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend metadata $inst
  } else {
    lappend own $inst
  }
}
set channel_partitions [by_name [dict get $rows_of aiu_chan]]
set port_partitions [by_name [dict get $rows_of aiu_port]]
if {[llength $channel_partitions] != 4 || [llength $port_partitions] != 4 || [llength $metadata] != 1} {
  error "floorplan: [llength $channel_partitions] channel and [llength $port_partitions] port partitions and\
    [llength $metadata] metadata macros found, 4, 4 and 1 expected"
}
foreach kind {aiu_chan aiu_port} {
  set master [[lindex [dict get $rows_of $kind] 0] getMaster]
  set width($kind) [microns [$master getWidth]]
  set height($kind) [microns [$master getHeight]]
}

# outline
# Width: the channel partitions stand 10 um apart and the port partitions 11.8 um, which the macro
# placement's snapping to the tracks keeps under the 12 um allowed, since the channels of the port row
# carry the wires to the port partitions' side pins. The wider row has a margin as wide as a channel
# at each side, through which the top reaches the west pins of u_port0 and u_chan0 and the east pins
# of u_port3 and u_chan3. The narrower row stands in the middle.
# Height: a port buffer strip along the south edge (16 rows) and the north edge (40 rows, since the
# response pins step sideways there from the crossbar's pitch to the partition's), the two partition
# rows, and the band between them.
# The band is sized by the wires that cross the die's vertical centre line. Four return buses of 282
# bits reach all four port partitions and four request buses of 345 bits reach all four channel
# arbiters, 2,508 wires in all. The partitions' abstracts block M1 to M6, so these run in the band on
# the horizontal layers M2, M4 and M6, whose tracks come to 25.9 + 20.8 + 14.5 = 61 a micron (M6 less
# its straps). They fill 2,508 / 61 = 41 um of band at every track, and twice that, 82 um, at the half
# that routes beside the cells' own nets, pins and the router's reserve. Global routes of the placed
# top, with port partitions 100 um wide, then set the height: with 320 rows (86.4 um) they overflowed
# by 384,000 tracks, most of them horizontal in the top half of the band, where the return buses meet
# the port partitions' south pins, with 400 rows by 94,000, and with 440 rows (118.8 um) by 49,000,
# nearly all of them vertical in the port row's channels, which the request inputs' repeaters had
# filled. With those inputs run unrepeated over the partitions and a north strip of 40 rows, 440 rows
# route with no gcell edge short of tracks. The top's own cells need only 11,000 um2 / 0.64 / 479 um =
# 36 um of band, so the crossing wires set its height and the top's utilization comes out well under
# 64%.
set channel 10.0
set port_channel 11.8
set margin 10.0
set south_strip 4.32
set north_strip 10.8
set band_rows 440
set core_space 1.08
set row_width [expr {max(4 * $width(aiu_chan) + 3 * $channel, 4 * $width(aiu_port) + 3 * $port_channel)}]
set core_width [expr {2 * $margin + $row_width}]
set sites [expr {int(ceil($core_width / 0.054))}]
set row_height 0.27
set south_rows [expr {int(round($south_strip / $row_height))}]
set channel_rows [expr {int(ceil($height(aiu_chan) / $row_height))}]
set port_rows [expr {int(ceil($height(aiu_port) / $row_height))}]
set north_rows [expr {int(round($north_strip / $row_height))}]
set rows [expr {$south_rows + $channel_rows + $band_rows + $port_rows + $north_rows}]
initialize_floorplan -rows $rows -sites $sites -core_space $core_space -site $site
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set die [$block getDieArea]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]

# partition rows
# One orientation for each kind, so that one abstract serves its four copies. Channel c stands above
# its controller's pins and port p below its crossbar pins, both counted from the west.
proc place_row {insts bottom gap} {
  set width [microns [[[lindex $insts 0] getMaster] getWidth]]
  set left [expr {($::core_left + $::core_right - 4 * $width - 3 * $gap) / 2}]
  set index 0
  foreach inst $insts {
    set x [expr {$left + $index * ($width + $gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation R0
    $inst setPlacementStatus FIRM
    incr index
  }
}
set channel_bottom [expr {$core_bottom + $south_rows * $row_height}]
set channel_top [expr {$channel_bottom + $height(aiu_chan)}]
set port_bottom [expr {$core_bottom + ($south_rows + $channel_rows + $band_rows) * $row_height}]
set port_top [expr {$port_bottom + $height(aiu_port)}]
place_row $channel_partitions $channel_bottom $channel
place_row $port_partitions $port_bottom $port_channel

set own_area [scan_area $own]
set macro_area [scan_area $metadata]
set free [expr {($core_right - $core_left) * ($core_top - $core_bottom) - 4 * $width(aiu_chan) * $height(aiu_chan) \
  - 4 * $width(aiu_port) * $height(aiu_port)}]
puts [format "outline: die %.3f x %.3f um, %d sites x %d rows, band %.2f um" $die_right $die_top $sites $rows \
  [expr {$port_bottom - $channel_top}]]
puts [format "outline: %.1f um2 of the scan netlist's cells and %.1f um2 of macros over %.1f um2, %.1f%%" \
  $own_area $macro_area $free [expr {100 * ($own_area + $macro_area) / $free}]]

# channels and side margins
# Cells stay out of the channels and the narrow margins beside the partitions, whose abstracts leave
# no track below M7 on either side, but for the stretch where a partition's side pins are. The
# blockages are soft, because the taps of those rows stand under them. A row narrower than the die
# leaves wider room at its ends, which stays open to cells.
proc side_pin_span {inst} {
  set box [$inst getBBox]
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] > [$box xMin] && [$pin xMax] < [$box xMax]} continue
    set low [expr {$low eq "" ? [$pin yMin] : min($low, [$pin yMin])}]
    set high [expr {$high eq "" ? [$pin yMax] : max($high, [$pin yMax])}]
  }
  list $low $high
}

proc soft_blockage {left bottom right top} {
  set blockage [odb::dbBlockage_create $::block {*}[lmap value [list $left $bottom $right $top] {
    expr {int(round($value * $::dbu))}
  }]]
  $blockage setSoft
}

foreach row [list $channel_partitions $port_partitions] {
  set box [[lindex $row 0] getBBox]
  lassign [side_pin_span [lindex $row 0]] pins_low pins_high
  set clear_low [expr {[microns $pins_low] - 2.0}]
  set clear_high [expr {[microns $pins_high] + 2.0}]
  set row_bottom [microns [$box yMin]]
  set row_top [microns [$box yMax]]
  set edges [list $core_left]
  foreach inst $row {
    lappend edges [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
  }
  lappend edges $core_right
  foreach {left right} $edges {
    if {$right - $left > 2 * $port_channel} continue
    if {$clear_low > $row_bottom} {
      soft_blockage $left $row_bottom $right $clear_low
    }
    if {$clear_high < $row_top} {
      soft_blockage $left $clear_high $right $row_top
    }
  }
}

# port buffer strips
# The place stage puts each port's buffer at its pin in these strips. Soft blockages keep the
# placer's own cells out, which it otherwise drew up to the buffers, away from the logic in the band.
soft_blockage $core_left $core_bottom $core_right $channel_bottom
soft_blockage $core_left $port_top $core_right $core_top

# metadata macro
# It stands at the east end of the band, flush with the core edge, where fewest crossbar wires cross,
# with its pins facing the band to the west. In the middle of the die its 42 um blocked M2 and M4 for
# the crossing wires and the way out of the channel between u_port1 and u_port2, and global routing
# found a third more overflow.
set inst [lindex $metadata 0]
set master [$inst getMaster]
set x [expr {$core_right - [microns [$master getWidth]]}]
set y [expr {($channel_top + $port_bottom - [microns [$master getHeight]]) / 2}]
set y [expr {round($y / $row_height) * $row_height}]
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
$inst setPlacementStatus FIRM

# north pins: crossbar ports 0 to 3 from west to east, each over its port partition and half of the
# channels beside it, requests then responses; fclk and fab_rst_n in the middle
set middle [expr {($die_right) / 2}]
for {set port 0} {$port < 4} {incr port} {
  set box [[lindex $port_partitions $port] getBBox]
  set left [expr {max(1.0, [microns [$box xMin]] - $port_channel / 2)}]
  set right [expr {min($die_right - 1.0, [microns [$box xMax]] + $port_channel / 2)}]
  if {$port == 1} {
    set right [expr {min($right, $middle - 1.0)}]
  } elseif {$port == 2} {
    set left [expr {max($left, $middle + 1.0)}]
  }
  set names [concat [port_names req${port}_*] [port_names rsp${port}_*]]
  place_ports_along $names {M5 M7} [list $left $die_top] [list $right $die_top]
}
place_pin -pin_name fclk -layer M7 -location [list [expr {$middle - 0.256}] $die_top] -force_to_die_boundary
place_pin -pin_name fab_rst_n -layer M5 -location [list [expr {$middle + 0.256}] $die_top] -force_to_die_boundary

# south pins: each lane pin right under the partition pin that it joins
foreach inst $channel_partitions {
  regexp {(\d+)$} [$inst getName] -> channel_index
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(tx|rx)_(data|clk)} $name]} continue
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    place_pin -pin_name ch${channel_index}_$name -layer $layer -location [list $x 0] -force_to_die_boundary
  }
}

# west pins: ring and test, in the band above the channel row
set west [concat [port_names ring_clk] [port_names ring_rst_n] [port_names ring_in_*] \
  [port_names ring_out_*] [port_names scan_clk] [port_names test_mode] [port_names scan_en] \
  [port_names scan_in*] [port_names scan_out*]]
set pins_bottom [expr {$channel_top + 3.0}]
place_ports_along $west {M4 M6} [list 0 $pins_bottom] [list 0 [expr {$pins_bottom + 8.0}]]

# taps
# Rows stop 2 um short of the macro and the partitions, which keeps that margin free of cells.
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

save_stage $build 2_floorplan
