# aiu placement

source flow/common.tcl
set build $::env(BUILD_DIR)

read_db $build/4_scan.odb
foreach corner $corners {
  read_liberty -corner $corner $::env(BLOCK_DIR)/aiu_chan_$corner.lib
}
read_sdc $::env(SDC)
set_wire_values
set_routing_layers -signal M2-M7 -clock M2-M7

# transport regions
# Each channel's R4 registers read the write stores of all four ports, which stand under the north
# pins from the west to the east edge, and its R5 registers drive the pins of one partition. Left to
# the placer, both stages crowd together low in the channels between the partitions, and the path
# from the far port's store to R4 then crosses the die alone. R4 is held to the middle of the band
# between the partitions and the join groups, and each channel's R5 to a strip right above its
# partition, so that each stage carries part of the distance. R4 placed right under the join groups
# gained nothing on its own path and crowded the routes.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set partition_top 0
set group_bottom [$core yMax]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    aiu_chan {
      set box [$inst getBBox]
      set partition_top [expr {max($partition_top, [$box yMax])}]
      regexp {(\d+)$} [$inst getName] -> channel
      set partition_span($channel) [list [$box xMin] [$box xMax]]
    }
    fakeram7_64x256 {
      set group_bottom [expr {min($group_bottom, [[$inst getBBox] yMin])}]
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
  puts "place: [llength $insts] registers in $name"
}

set r4_width [expr {int(140.0 * $dbu)}]
set r4_height [expr {int(36.0 * $dbu)}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {($partition_top + $group_bottom) / 2}]
set r4_box [list [expr {$middle_x - $r4_width / 2}] [expr {$middle_y - $r4_height / 2}] \
  [expr {$middle_x + $r4_width / 2}] [expr {$middle_y + $r4_height / 2}]]
set r4_insts {}
set r5_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_req.r4_*} $name]} {
    lappend r4_insts $inst
  } elseif {[regexp {^(u_req\.cq\d_\w+)\\?\[(\d+)\\?\]} $name -> word bit]} {
    lappend r5_bits($word) $bit
    lappend r5_insts [list $word $bit $inst]
  }
}
region_with r4_transport $r4_box $r4_insts

# The R5 words are packed by channel, so bit i of a word of n bits belongs to channel 4i/n.
set r5_bottom [expr {$partition_top + int(2.0 * $dbu)}]
set r5_top [expr {$partition_top + int(24.0 * $dbu)}]
foreach entry $r5_insts {
  lassign $entry word bit inst
  set width [expr {[tcl::mathfunc::max {*}$r5_bits($word)] + 1}]
  lappend r5_channel([expr {4 * $bit / $width}]) $inst
}
foreach channel [lsort [array names r5_channel]] {
  lassign $partition_span($channel) left right
  region_with r5_transport$channel [list $left $r5_bottom $right $r5_top] $r5_channel($channel)
}

# port buffers
# Each lane port lies 2 um under the partition pin that it joins, and the partition covers the room
# where its buffer would stand. A buffer placed above the partition stretched the 2 um join to 350 um,
# so the lane nets keep their direct joins.
set lane_nets [get_nets -of_objects [get_ports {ch*_tx_* ch*_rx_*}]]
set_dont_touch $lane_nets
buffer_ports

# global placement
# Repair buffers come from the SLVT cells alone. Given the other thresholds too, it strings regular
# BUFx2 every 30 um along the long nets, at 63 ps a stage.
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
global_placement -timing_driven -routability_driven -density 0.68

# scan chains
source flow/aiu/scan_stitch.tcl

# legal placement and electrical repair
# scan_en reaches every scan flop, and its case analysis would leave it unbuffered, so ports under
# case analysis are repaired too.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
check_placement

save_stage $build 5_place
source flow/place_reports.tcl
