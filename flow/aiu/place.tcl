# aiu placement

source flow/common.tcl
source flow/aiu/partitions.tcl
set build $::env(BUILD_DIR)

read_db $build/4_scan.odb
read_partitions
read_sdc $::env(SDC)
set_wire_values
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# partition rows
set channel_top [$core yMin]
set port_bottom [$core yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    aiu_chan {
      set channel_bottom [$box yMin]
      set channel_top [expr {max($channel_top, [$box yMax])}]
      regexp {(\d+)$} [$inst getName] -> channel
      set partition_span($channel) [list [$box xMin] [$box xMax]]
    }
    aiu_port {
      set port_bottom [expr {min($port_bottom, [$box yMin])}]
      set port_top [$box yMax]
    }
  }
}

proc region_with {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "place: [llength $insts] cells in $name"
}

# Logic cells that feed the given registers' data inputs, back to the registers, macros, ports and
# fixed buffers before them
proc fanin_logic {registers} {
  set logic {}
  set seen {}
  set queue $registers
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[$inst getMaster] ne "" && [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "D"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[dict exists $seen [$source getName]] || [$master isSequential] || [$master isBlock]} continue
        if {[$source getPlacementStatus] eq "FIRM" || [string match TIE* [$master getName]]} continue
        if {[llength [[$driver getNet] getITerms]] > 48} continue
        dict set seen [$source getName] 1
        lappend logic $source
        lappend queue $source
      }
    }
  }
  return $logic
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Cells held in a box during global placement, spread evenly over every few of its rows, and freed
# for legalization. Unlike a region, a held box lets the placer put other cells among them.
set held {}
proc hold_in_box {insts box} {
  lassign $box left bottom right top
  set rows {}
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $bottom && [$row_box yMax] <= $top} {
      lappend rows [list [$row_box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set width 0.0
  foreach inst $insts {
    set width [expr {$width + [[$inst getMaster] getWidth]}]
  }
  set span [expr {$right - $left}]
  set used [expr {max(1, min([llength $rows], int(ceil($width / (0.6 * $span)))))}]
  set per_row [expr {int(ceil(double([llength $insts]) / $used))}]
  set site_width [expr {int(0.054 * $::dbu)}]
  set index 0
  foreach inst $insts {
    set row [lindex $rows [expr {($index / $per_row) * [llength $rows] / $used}] 1]
    set x [expr {$left + (($index % $per_row) * $span) / $per_row}]
    set x [expr {[$::core xMin] + ($x - [$::core xMin]) / $site_width * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend ::held $inst
    incr index
  }
  puts "place: [llength $insts] cells held in [expr {$span / $::dbu}] x [expr {($top - $bottom) / $::dbu}] um"
}

# transport registers
# Each channel's R4 registers read the write stores of all four ports, and its R5 registers drive the
# pins of one channel partition. Left to the placer, both stages crowd together low in the channels
# between the partitions, and the path from the far port's store to R4 then crosses the die alone.
# R4 is held to the middle of the band and each channel's R5 to a strip right above its partition, so
# that each stage carries part of the distance. Held in the top 40 um of the band under their ports
# as well, the ports' own registers crowded it, and global routing found 2.3 times the overflow.
# R4 stands in four slices of its box, one for each channel from west to east, and is held there
# during global placement rather than fenced. As a region it kept its multiplexers out, which piled up
# along its west and east edges, and the router left 18 shorts at the west edge.
set r5_bottom [expr {$channel_top + int(2.0 * $dbu)}]
set r5_top [expr {$channel_top + int(24.0 * $dbu)}]
set r4_width [expr {int(140.0 * $dbu)}]
set r4_height [expr {int(36.0 * $dbu)}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {($channel_top + $port_bottom) / 2}]
set r4_box [list [expr {$middle_x - $r4_width / 2}] [expr {$middle_y - $r4_height / 2}] \
  [expr {$middle_x + $r4_width / 2}] [expr {$middle_y + $r4_height / 2}]]
set r4_insts {}
set r5_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_req\.r4_\w+)\\?\[(\d+)\\?\]} $name -> word bit]} {
    lappend r4_bits($word) $bit
    lappend r4_insts [list $word $bit $inst]
  } elseif {[regexp {^(u_req\.cq\d_\w+)\\?\[(\d+)\\?\]} $name -> word bit]} {
    lappend r5_bits($word) $bit
    lappend r5_insts [list $word $bit $inst]
  }
}

# The R4 and R5 words are packed by channel, so bit i of a word of n bits belongs to channel 4i/n.
foreach entry $r4_insts {
  lassign $entry word bit inst
  set width [expr {[tcl::mathfunc::max {*}$r4_bits($word)] + 1}]
  lappend r4_channel([expr {4 * $bit / $width}]) $inst
}
lassign $r4_box r4_left r4_bottom r4_right r4_top
for {set channel 0} {$channel < 4} {incr channel} {
  set left [expr {$r4_left + $channel * ($r4_right - $r4_left) / 4}]
  set right [expr {$r4_left + ($channel + 1) * ($r4_right - $r4_left) / 4}]
  hold_in_box $r4_channel($channel) [list $left $r4_bottom $right $r4_top]
}

foreach entry $r5_insts {
  lassign $entry word bit inst
  set width [expr {[tcl::mathfunc::max {*}$r5_bits($word)] + 1}]
  lappend r5_channel([expr {4 * $bit / $width}]) $inst
}
foreach channel [lsort [array names r5_channel]] {
  lassign $partition_span($channel) left right
  region_with r5_transport$channel [list $left $r5_bottom $right $r5_top] $r5_channel($channel)
}

# arbiters
# Every port's R2 head asks all four arbiters and takes their grants back in the same cycle. Left free,
# the heads of ports 0 and 1 stood between their front ends in the west and those of ports 2 and 3 in
# the east, while the arbiters of channels 0 and 1 went west too, so the requests of ports 2 and 3
# crossed about 240 um of the band and the grants came the same way back. The arbiters' registers are
# held halfway between the two pairs of heads, in the channel between port partitions 1 and 2 at the
# top of the band. On run record 36's layout this took the slow corner's setup from -81.5 to -55.4 ps
# in the flow, together with the resizing of the scan flops (flow/aiu/repair.tcl).
set arbiters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^u_req\.g_channel\\?\[\d\\?\]\.u_arbiter\.} [$inst getName]]} {
    lappend arbiters $inst
  }
}
set arbiter_bottom [expr {$port_bottom - int(40.0 * $dbu)}]
hold_in_box $arbiters [list [expr {$middle_x - int(5.0 * $dbu)}] $arbiter_bottom [expr {$middle_x + int(5.0 * $dbu)}] \
  [expr {$port_bottom - int(2.0 * $dbu)}]]

# return transport copies
# Each channel's return is registered once for each port partition. Each copy is held to a box in the
# strip between the R5 strips and the R4 box, at the point where its wire from the channel's output
# pins and its wire on to the port partition's input pins are about as long as each other, and the
# boxes are then moved apart as little as their width asks. Left to the placer, the copies stood in the
# top of the band, and at global route their wires on to the far port partitions missed by up to 226 ps.
proc pin_mean_x {inst pattern} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count}]
}

set copy_bits {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_ret\.ret_ret\\?\[(\d+)\\?\]} $name -> bit]} {
    lappend copy_bits [list $bit $inst]
  } elseif {[regexp {^u_ret\.ret_valid\\?\[(\d+)\\?\]} $name -> copy]} {
    lappend copy_insts($copy) $inst
  }
}
set copy_width [expr {([tcl::mathfunc::max {*}[lmap entry $copy_bits {lindex $entry 0}]] + 1) / 16}]
foreach entry $copy_bits {
  lassign $entry bit inst
  lappend copy_insts([expr {$bit / $copy_width}]) $inst
}

set strip_bottom [expr {$r5_top + int(1.0 * $dbu)}]
set strip_top [expr {$middle_y - $r4_height / 2 - int(1.0 * $dbu)}]
set strip_middle [expr {($strip_bottom + $strip_top) / 2.0}]
set box_width [expr {18.0 * $dbu}]
set copies {}
for {set copy 0} {$copy < 16} {incr copy} {
  set port [expr {$copy / 4}]
  set channel [expr {$copy % 4}]
  set source [pin_mean_x [$block findInst u_chan$channel] cr_rdata*]
  set target [pin_mean_x [$block findInst u_port$port] ret${channel}_rdata*]
  set span [expr {abs($target - $source)}]
  set shift [expr {($span + ($port_bottom - $strip_middle) - ($strip_middle - $channel_top)) / 2.0}]
  set shift [expr {min(max($shift, 0.0), $span)}]
  set x [expr {$target >= $source ? $source + $shift : $source - $shift}]
  lappend copies [list $x $copy]
}

# Pool adjacent boxes that overlap around their mean wanted place, from west to east.
set copies [lsort -real -index 0 $copies]
set pools {}
set index 0
foreach entry $copies {
  lappend pools [list [expr {[lindex $entry 0] - $index * $box_width}] 1]
  incr index
  while {[llength $pools] > 1} {
    lassign [lindex $pools end-1] sum_a count_a
    lassign [lindex $pools end] sum_b count_b
    if {$sum_a / $count_a <= $sum_b / $count_b} break
    set pools [lreplace $pools end-1 end [list [expr {$sum_a + $sum_b}] [expr {$count_a + $count_b}]]]
  }
}
set index 0
foreach pool $pools {
  lassign $pool sum count
  for {set k 0} {$k < $count} {incr k} {
    set copy [lindex $copies $index 1]
    set x [expr {int($sum / $count + $index * $box_width)}]
    set left [expr {max([$core xMin], $x - int($box_width / 2))}]
    set right [expr {min([$core xMax], $left + int($box_width))}]
    region_with ret_copy$copy [list $left $strip_bottom $right $strip_top] $copy_insts($copy)
    incr index
  }
}

# port front ends
# Each port's ingress, its write data landing register, its copy of the configuration, R1 and the slot
# allocator are held to a box in the top of the band under their port partition, together with the
# logic that feeds them. Left free, every port's configuration copy and R1 stood beside the shared
# configuration registers at the west end of the band, over 200 um from the R0 of ports 2 and 3, and
# the hash missed by 144 ps at global route. Other cells keep out of a box, so each is sized to its
# cells at half density, and wide nets such as the reset's stop the search for that logic. The write
# stores and the R2 copies are left free, since they feed R4 in the middle of the band.
set front_top [expr {$port_bottom - int(7.0 * $dbu)}]
foreach inst [$block getInsts] {
  set pattern {^u_req\.g_port\\?\[(\d)\\?\]\.u_port\.(r0|skid|port_cfg|r1_|req_ready|store_pointer|land_|slot_held|base_|freed_|alloc_|joined_)}
  if {[regexp $pattern [$inst getName] -> port]} {
    lappend front_registers($port) $inst
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "aiu_port"} continue
  regexp {(\d+)$} [$inst getName] -> port
  set box [$inst getBBox]
  set members [concat $front_registers($port) [fanin_logic $front_registers($port)]]
  set height [expr {int([cell_area $members] / (0.5 * ([$box xMax] - [$box xMin])))}]
  set front_bottom [expr {max($front_top - $height, $port_bottom - int(40.0 * $dbu))}]
  region_with port_front$port [list [$box xMin] $front_bottom [$box xMax] $front_top] $members
}

# configuration copies
# Each port's copy of the active configuration is fed through a relay register on its way across the
# band. The shared registers are held above the middle of R4's box, and each port's relays a third of
# the way from there to the middle of its port partition, in the strip between R4 and the front ends.
# Free, the shared registers stood at the east end of the band, up to 350 um from the copy of port 0.
# Halfway, the shared registers' wires to the relays of ports 0 and 3 kept 17 ps of setup and missed
# the slew limit by up to 50%, while the copies kept over 200 ps.
set relay_bottom [expr {$r4_top + int(2.0 * $dbu)}]
set relay_top [expr {$r4_top + int(20.0 * $dbu)}]
set relay_width [expr {int(20.0 * $dbu)}]
set shared {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_cfg\.cfg\\?\[} $name]} {
    lappend shared $inst
  } elseif {[regexp {^u_req\.g_port\\?\[(\d)\\?\]\.u_port\.cfg_relay} $name -> port]} {
    lappend relays($port) $inst
  }
}
hold_in_box $shared [list [expr {$middle_x - $relay_width / 2}] $relay_bottom [expr {$middle_x + $relay_width / 2}] \
  $relay_top]
foreach port [lsort [array names relays]] {
  set box [[$block findInst u_port$port] getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2 + 2 * $middle_x) / 3}]
  hold_in_box $relays($port) [list [expr {$x - $relay_width / 2}] $relay_bottom [expr {$x + $relay_width / 2}] \
    $relay_top]
}

# metadata macro
# The error records' hold registers and the macro's input and read data registers stand in a strip
# beside its pins.
set macro [$block findInst u_ret.u_record.u_records.u_macro]
set macro_box [$macro getBBox]
set macro_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ret\.(hold_|u_record\.memory_|u_record\.record_read)} [$inst getName]]} {
    lappend macro_insts $inst
  }
}
region_with metadata_registers [list [expr {[$macro_box xMin] - int(16.0 * $dbu)}] [$macro_box yMin] \
  [expr {[$macro_box xMin] - int(2.0 * $dbu)}] [$macro_box yMax]] $macro_insts

# port buffers
# Every switching port gets a buffer. Repair buffers too come from the SLVT cells alone: given the
# other thresholds, it strings regular BUFx2 every 30 um along the long nets, at 63 ps a stage. Those of the crossbar ports stand in the
# strip between the port partitions and the north edge, those of the lane ports in the strip under
# the channel partitions. A lane's data and clock buffers are the same cell, and repair leaves them
# alone, so that the forwarded clock and its data leave the block alike.
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
buffer_ports

proc port_buffers {pattern} {
  set insts {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend insts $inst
      }
    }
  }
  return $insts
}

# Each buffer stands at its pin, in the strip's rows in turn, so that neighbours clear each other.
# Left free in the strip, the buffers slid along it towards their loads, and the crossbar wires then
# ran sideways in the strip and down the channels. They are held during global placement and freed
# for repair and legalization.
proc place_at_pins {buffers rows} {
  set site_width [expr {int(0.054 * $::dbu)}]
  set index 0
  foreach inst $buffers {
    set bterm ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
        set bterm [lindex [$net getBTerms] 0]
      }
    }
    set box [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {([$box xMin] + [$box xMax] - $width) / 2}]
    set x [expr {[$::core xMin] + ($x - [$::core xMin]) / $site_width * $site_width}]
    set row [lindex $rows [expr {$index % [llength $rows]}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr index
  }
}

# One row of each height in a strip, the rows within 2 um of the partitions aside, since the taps'
# halo cut them there.
proc strip_rows {bottom top} {
  set heights {}
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top || [$box yMin] in $heights} continue
    lappend heights [$box yMin]
    lappend rows $row
  }
  return $rows
}

# The request inputs cross their port partition on M7 to the band, about 250 um with no room for a
# repeater on the way. Each run goes from its port buffer to one landing buffer at the foot of the
# partition, both sized for it, and repair leaves the run alone: its repeaters could stand only beside
# the partitions, and filled the channels. With the ingress registers hung on the run itself, global
# routing took the branches round about, and the slowest reached its register 717 ps late.
set long_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set landings {}
foreach inst [port_buffers req*] {
  if {[llength [[[$inst findITerm A] getNet] getBTerms]] == 0} continue
  $inst swapMaster $long_master
  set run [[$inst findITerm Y] getNet]
  set loads [get_pins -of_objects [get_nets [$run getName]] -filter "direction == input"]
  set landing [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $loads -buffer_name landing \
    -net_name landing]
  lappend landings [list [[lindex [[[$inst findITerm A] getNet] getBTerms] 0] getBBox] \
    [[ord::get_db_block] findInst [get_full_name $landing]]]
  $run setDoNotTouch 1
}

set north_buffers [concat [port_buffers req*] [port_buffers rsp*] [port_buffers fab_rst_n]]
set lane_buffers [port_buffers ch*]
set halo [expr {int(2.0 * $dbu)}]
place_at_pins $north_buffers [strip_rows [expr {$port_top + $halo}] [$core yMax]]
place_at_pins $lane_buffers [strip_rows [$core yMin] [expr {$channel_bottom - $halo}]]
set_dont_touch [get_cells [lmap inst $lane_buffers {$inst getName}]]

# The landing buffers stand under their pins too, in the band's rows right below the port partitions,
# held like the port buffers. Left free, the placer drew them up the channels.
set landing_rows [strip_rows [expr {$port_bottom - int(6.0 * $dbu)}] [expr {$port_bottom - $halo}]]
set index 0
set site_width [expr {int(0.054 * $dbu)}]
foreach entry $landings {
  lassign $entry box inst
  set x [expr {([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set row [lindex $landing_rows [expr {$index % [llength $landing_rows]}]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend north_buffers $inst
  incr index
}

# The nets from the pins to their buffers are kept as they are. Timing-driven placement otherwise
# strings its own buffers onto them, tens of microns away from the pins.
foreach inst [concat $north_buffers $lane_buffers] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
      $net setDoNotTouch 1
    }
  }
}
puts "place: [llength $north_buffers] crossbar and [llength $lane_buffers] lane port buffers at their pins"

# global placement
global_placement -timing_driven -routability_driven -density 0.5
foreach inst [concat $north_buffers $lane_buffers $held] {
  $inst setPlacementStatus PLACED
}

# The strips' soft blockages served global placement alone. Legalization takes any blockage as a hard
# one and pushed the port buffers up to 40 um along the strips, off their pins.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} {
    odb::dbBlockage_destroy $blockage
  }
}

# scan chains
source flow/aiu/scan_stitch.tcl

# legal placement and electrical repair
# scan_en reaches every scan flop, and its case analysis would leave it unbuffered, so ports under
# case analysis are repaired too.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# The port buffers stay where legalization put them, since the wire-length pass moved them up to
# 20 um along the strips.
foreach inst [concat $north_buffers $lane_buffers] {
  $inst setPlacementStatus FIRM
}
improve_placement
foreach inst [concat $north_buffers $lane_buffers] {
  $inst setPlacementStatus PLACED
}
check_placement

save_stage $build 5_place
source flow/place_reports.tcl
