# aiu floorplan: outline, partitions, join memories, pins and taps

source flow/common.tcl
set build $::env(BUILD_DIR)
set block_dir $::env(BLOCK_DIR)

# hardened partition
read_lef $block_dir/aiu_chan.lef
foreach corner $corners {
  read_liberty -corner $corner $block_dir/aiu_chan_$corner.lib
}

read_verilog $::env(NETLIST)
link_design aiu
read_sdc $::env(SDC)
set_wire_values
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

set partitions {}
set banks {}
set others {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    aiu_chan { lappend partitions $inst }
    fakeram7_64x256 { lappend banks $inst }
    default { lappend others $inst }
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# outline
# The four partitions stand in a row along the south edge, 10 um apart, which sets the width. The
# height is frozen with the RTL: the routed top held 72,460 um2 of its own cells and macros (taps and
# fill aside), which is 64% of a core of 1,794 rows less the partitions. The scan netlist alone is
# about a fifth smaller, since port buffers, the trees and repair add to it.
set channel 10.0
set core_space 2.16
set core_width [expr {4 * $partition_width + 3 * $channel}]
set sites [expr {int(ceil($core_width / 0.054))}]
set rows 1794
set cell_list {}
set macro_list {}
foreach inst [concat $banks $others] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_list $inst
  } else {
    lappend cell_list $inst
  }
}
initialize_floorplan -rows $rows -sites $sites -core_space $core_space -site $site
source $platform/openRoad/make_tracks.tcl
puts "outline: $sites sites x $rows rows for [format %.1f [scan_area $cell_list]] um2 of the scan netlist's cells and [format %.1f [scan_area $macro_list]] um2 of macros"

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set die [$block getDieArea]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]

# partitions
# All four are placed alike, so that one abstract serves them; each stands below its controller's pins.
set index 0
foreach inst $partitions {
  set x [expr {$core_left + $index * ($partition_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0
  $inst setPlacementStatus FIRM
  incr index
}
set partition_top [expr {$core_bottom + $partition_height}]

# channels between partitions
# The placer filled the 10 um channels with return registers and hold buffers, and their routes
# overflowed, since the partitions on both sides leave no track below M7. Cells stay out of the
# channels but for their top 14 um, where the partitions' ring and scan pins are. The blockages are
# soft, because the taps of the channel rows stand under them.
set channel_top [expr {int(round(($partition_top - 14.0) * $dbu))}]
for {set index 1} {$index < [llength $partitions]} {incr index} {
  set right [expr {$core_left + $index * ($partition_width + $channel)}]
  set blockage [odb::dbBlockage_create $block [expr {int(round(($right - $channel) * $dbu))}] [$core yMin] \
    [expr {int(round($right * $dbu))}] $channel_top]
  $blockage setSoft
}

# join memories
# Port p's four banks form a 2 x 2 group under that port's north pins, the outer groups flush with the
# core edges. In each row the left bank is mirrored, so that both banks face a channel between them
# that carries their pins, 1,042 of them in a row. Those nets leave along the channel on M3, M5 and M7
# and over the banks on M6. With the rows stacked and a 16 um channel, the lower channel also carried
# the upper row's nets, and global routing found 3,176 nets for 2,170 tracks across its edge. The rows
# now stand 16 um apart, so that each row's nets also leave sideways and the join logic can sit
# between them, and the channel is 24 um wide (a 20 um one still had 2,895 nets for 2,511 tracks).
# That leaves about 1.3 um between the groups, which rows and halos keep free of cells anyway.
set bank_width 33.25
set bank_height 46.8
# logic band between the groups and the north pins
set band 12.0
set pin_channel 24.0
set row_gap 16.0
set group_width [expr {2 * $bank_width + $pin_channel}]
set group_gap [expr {($core_right - $core_left - 4 * $group_width) / 3}]
set group_top [expr {$core_top - $band}]
foreach inst $banks {
  if {![regexp {g_port\\?\[(\d+)} [$inst getName] -> port]} {
    error "join bank [$inst getName] names no port"
  }
  lappend bank_groups($port) $inst
}
foreach port [lsort [array names bank_groups]] {
  set left [expr {$core_left + $port * ($group_width + $group_gap)}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bank_groups($port)] {
    set column [expr {$index % 2}]
    set row [expr {$index / 2}]
    set x [expr {$left + $column * ($bank_width + $pin_channel)}]
    set y [expr {$group_top - (2 - $row) * $bank_height - (1 - $row) * $row_gap}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$column ? "R0" : "MY"}]
    $inst setPlacementStatus FIRM
    incr index
  }
}
set group_bottom [expr {$group_top - 2 * $bank_height - $row_gap}]

# join metadata
# It sits in the middle of the die right under the groups, which leave no room between them, with its
# pins facing west.
foreach inst $others {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set x [expr {($core_left + $core_right - $width) / 2}]
  set y [expr {$group_bottom - 4.0 - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
}

# north pins: crossbar ports 0 to 3 from west to east, requests then responses, fclk in the middle
set north {}
for {set port 0} {$port < 4} {incr port} {
  set north [concat $north [port_names req${port}_*] [port_names rsp${port}_*]]
}
set middle [expr {[llength $north] / 2}]
set north [linsert $north $middle fclk fab_rst_n]
place_ports_along $north {M5 M7} [list 2.0 $die_top] [list [expr {$die_right - 2.0}] $die_top]

# south pins: each lane pin right under the partition pin that it joins
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> channel
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(tx|rx)_(data|clk)} $name]} continue
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    place_pin -pin_name ch${channel}_$name -layer $layer -location [list $x 0] -force_to_die_boundary
  }
}

# west pins: ring and test, above the partitions
set west [concat [port_names ring_clk] [port_names ring_rst_n] [port_names ring_in_*] \
  [port_names ring_out_*] [port_names scan_clk] [port_names test_mode] [port_names scan_en] \
  [port_names scan_in*] [port_names scan_out*]]
set pins_bottom [expr {$partition_top + 3.0}]
place_ports_along $west {M4 M6} [list 0 $pins_bottom] [list 0 [expr {$pins_bottom + 8.0}]]

# taps
# Rows stop 2 um short of the macros and partitions, which keeps that margin free of cells.
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

save_stage $build 2_floorplan
