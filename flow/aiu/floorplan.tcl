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
# height gives the top's own cells, each flop at its scan size, and its macros 64% of the core less
# the partitions, but no less than the partitions and the bank groups need with a 12 um band of
# logic above the partitions and another under the north pins.
set utilization 0.64
set channel 10.0
set core_space 2.16
set row_height 0.27
set site_width 0.054
set core_width [expr {4 * $partition_width + 3 * $channel}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set own_area [scan_area [concat $banks $others]]
set needed [expr {$own_area / $utilization + 4 * $partition_width * $partition_height}]
set bank_height 46.8
set band 12.0
set least_height [expr {$partition_height + 2 * ($bank_height + 1.0) + 2 * $band}]
set core_height [expr {max($needed / $core_width, $least_height)}]
set rows [expr {int(ceil($core_height / $row_height))}]
initialize_floorplan -rows $rows -sites $sites -core_space $core_space -site $site
source $platform/openRoad/make_tracks.tcl
puts "outline: $sites sites x $rows rows for [format %.1f $own_area] um2 of the top's own cells and macros"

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

# join memories
# Port p's four banks form a 2 x 2 group under that port's north pins. In each row the left bank is
# mirrored, so that both banks face a 6 um channel between them that carries their pins. The groups of
# ports 1 and 2 move 9 um apart to make room for the metadata macro between them.
set bank_width 33.25
set pin_channel 6.0
set group_width [expr {2 * $bank_width + $pin_channel}]
set group_top [expr {$core_top - $band}]
set port_width [expr {($core_right - $core_left) / 4}]
foreach inst $banks {
  if {![regexp {g_port\\?\[(\d+)} [$inst getName] -> port]} {
    error "join bank [$inst getName] names no port"
  }
  lappend bank_groups($port) $inst
}
set group_shift {0 -9.0 9.0 0}
foreach port [lsort [array names bank_groups]] {
  set left [expr {$core_left + ($port + 0.5) * $port_width - $group_width / 2 + [lindex $group_shift $port]}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bank_groups($port)] {
    set column [expr {$index % 2}]
    set row [expr {$index / 2}]
    set x [expr {$left + $column * ($bank_width + $pin_channel)}]
    set y [expr {$group_top - (2 - $row) * ($bank_height + 1.0)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$column ? "R0" : "MY"}]
    $inst setPlacementStatus FIRM
    incr index
  }
}
set group_bottom [expr {$group_top - 2 * ($bank_height + 1.0)}]

# join metadata
# It sits in the middle of the die, between the groups of ports 1 and 2, with its pins facing west.
foreach inst $others {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set x [expr {($core_left + $core_right - $width) / 2}]
  set y [expr {($group_top + $group_bottom - $height) / 2}]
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
