# Holds a placed level (LEVEL, DEF, at the top BLOCK_LEFS) to the floorplan and scan targets; exits 1 on any miss.
# make check-floorplan-turned shows it failing on a partition whose first staging macro is turned.

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "aiu"} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc judge {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::misses
  }
}

# targets
# The outline is sized to 64% for the scan netlist; placement then adds port and repair buffers, so
# the placed design may read up to 5 points more, and never less than 63%.
set utilization_range {0.63 0.69}
set halo 1.9
set widest_channel 12.0
set routing_top [dict get {aiu_chan M6 aiu_port M5 aiu M7} $level]
set supply_top [dict get {aiu_chan M6 aiu_port M6 aiu M9} $level]

set core [$block getCoreArea]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]

# instances by kind
set partitions {}
set rows_of [dict create]
set macros {}
set cells {}
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in {aiu_chan aiu_port}} {
    lappend partitions $inst
    dict lappend rows_of $name $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    if {[string match SDF* $name]} {
      lappend flops $inst
    } elseif {[string match DFF* $name]} {
      lappend plain_flops $inst
    }
  }
}

# utilization: cells and macros over the core, at the top less the partitions
set area 0.0
foreach inst [concat $cells $macros] {
  set box [$inst getBBox]
  set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set free [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach inst $partitions {
  set box [$inst getBBox]
  set free [expr {$free - [microns [$box getDX]] * [microns [$box getDY]]}]
}
set utilization [expr {$area / $free}]
lassign $utilization_range least most
judge [expr {$utilization >= $least && $utilization <= $most}] \
  [format "utilization %.1f%% within %.0f to %.0f%%" [expr {100 * $utilization}] [expr {100 * $least}] [expr {100 * $most}]]

# keep-outs: no cell within the halo of a macro or partition
set crowded 0
foreach obstacle [concat $macros $partitions] {
  set box [$obstacle getBBox]
  set reach [expr {int($halo * $dbu)}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $reach && [$cell xMin] < [$box xMax] + $reach &&
        [$cell yMax] > [$box yMin] - $reach && [$cell yMin] < [$box yMax] + $reach} {
      incr crowded
    }
  }
}
judge [expr {$crowded == 0}] "no cell within $halo um of a macro or partition ($crowded found)"

# macro orientation: the pin edge faces the logic
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}
}

proc group_middle {inst} {
  global level macros die_middle
  if {$level eq "aiu" && [regexp {g_port\\?\[(\d+)} [$inst getName] -> port]} {
    set sum 0.0
    set count 0
    foreach other $macros {
      if {[regexp {g_port\\?\[(\d+)} [$other getName] -> other_port] && $other_port == $port} {
        set sum [expr {$sum + ([[$other getBBox] xMin] + [[$other getBBox] xMax]) / 2.0}]
        incr count
      }
    }
    return [expr {$sum / $count}]
  }
  return $die_middle
}

foreach inst $macros {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set side [pin_side $inst]
  set middle [group_middle $inst]
  if {abs($centre - $middle) < [$box getDX] / 2.0} {
    # A macro in the middle needs open room on its pin edge.
    set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    set room [expr {$side eq "west" ? $edge - [$core xMin] : [$core xMax] - $edge}]
    foreach other [concat $macros $partitions] {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
      if {$side eq "west" && [$obox xMax] <= $edge} {
        set room [expr {min($room, $edge - [$obox xMax])}]
      } elseif {$side eq "east" && [$obox xMin] >= $edge} {
        set room [expr {min($room, [$obox xMin] - $edge)}]
      }
    }
    judge [expr {[microns $room] >= 5.0}] "[$inst getName]: pins face [format %.1f [microns $room]] um of open core"
  } else {
    set facing [expr {$middle > $centre ? "east" : "west"}]
    judge [expr {$side eq $facing}] "[$inst getName] ([$inst getOrient]): pins face $side, the logic lies $facing"
  }
}

# join memories of the port partition: one 2 x 2 group, the west bank of each row mirrored, both
# facing the pin channel between the columns
if {$level eq "aiu_port"} {
  set columns [lsort -unique [lmap inst $macros {[$inst getBBox] xMin}]]
  set rows [lsort -unique [lmap inst $macros {[$inst getBBox] yMin}]]
  judge [expr {[llength $macros] == 4 && [llength $columns] == 2 && [llength $rows] == 2}] \
    "[llength $macros] join memories in [llength $columns] columns and [llength $rows] rows, 2 x 2 wanted"
  set turned {}
  foreach inst $macros {
    set west [expr {[[$inst getBBox] xMin] == [lindex $columns 0]}]
    if {[$inst getOrient] ne [expr {$west ? "MY" : "R0"}]} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  judge [expr {[llength $turned] == 0}] "west memories MY and east ones R0 ([llength $turned] not: [lrange $turned 0 1])"
  if {[llength $columns] == 2} {
    set west_right [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMax}]]
    set channel [microns [expr {[lindex $columns 1] - $west_right}]]
    judge [expr {$channel >= 20.0}] [format "pin channel %.1f um wide, at least 20" $channel]
  }
}

# channels between partitions
# Each kind of partition stands in one row, the channel partitions along the south edge of the core
# and the port partitions along its north edge, each row at most a port buffer strip away from it. The
# north strip is the wider, since the response pins step sideways there to the partitions' pitch.
set widest_strip 11.0
dict for {kind row} $rows_of {
  set lefts [lsort -real [lmap inst $row {microns [[$inst getBBox] xMin]}]]
  set width [microns [[[lindex $row 0] getBBox] getDX]]
  set widest 0.0
  foreach left [lrange $lefts 0 end-1] right [lrange $lefts 1 end] {
    set widest [expr {max($widest, $right - $left - $width)}]
  }
  judge [expr {$widest > 0 && $widest <= $widest_channel}] [format "%s partitions %.2f um apart at most" $kind $widest]
  set bottoms [lsort -unique [lmap inst $row {[$inst getBBox] yMin}]]
  set tops [lsort -unique [lmap inst $row {[$inst getBBox] yMax}]]
  if {$kind eq "aiu_port"} {
    set gap [microns [expr {[$core yMax] - [lindex $tops 0]}]]
    set edge north
  } else {
    set gap [microns [expr {[lindex $bottoms 0] - [$core yMin]}]]
    set edge south
  }
  judge [expr {[llength $bottoms] == 1 && $gap >= 0 && $gap <= $widest_strip}] \
    [format "%s partitions in one row %.2f um from the %s edge of the core, at most %.0f" $kind $gap $edge $widest_strip]
}

# pin sides
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  lindex [lsort -real -stride 2 -index 0 $distances] 1
}

proc pin_x {name} {
  set box [[$::block findBTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0}
}

if {$level eq "aiu_chan"} {
  set sides {
    north {cq0_* cq1_* cq_credit* cr_* chan_idle fclk fab_rst_n}
    south {tx_data* tx_clk* rx_data* rx_clk*}
    west {ring_in_* ring_clk ring_rst_n scan_in* scan_clk test_mode scan_en chan_id*}
    east {ring_out_* scan_out*}
  }
} elseif {$level eq "aiu_port"} {
  set sides {
    north {rsp_*}
    south {ret* fclk}
    west {alloc_* free_* lerr_* record_* beat_count* error_count* port_idle fab_rst_n scan_in* scan_clk test_mode
      scan_en}
    east {scan_out*}
  }
} else {
  set sides {
    north {req* rsp* fclk fab_rst_n}
    south {ch*}
    west {ring_* scan_* test_mode}
  }
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $expected eq ""} {
        set expected $side
      }
    }
  }
  if {$expected eq "" || [side_of $bterm] ne $expected} {
    lappend wrong $name
  }
}
judge [expr {[llength $wrong] == 0}] "every pin on its edge ([llength $wrong] not: [lrange $wrong 0 4])"

if {$level eq "aiu_chan"} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set stray {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set x [pin_x $name]
    if {[string match tx_* $name] && $x > $middle || [string match rx_* $name] && $x < $middle} {
      lappend stray $name
    }
  }
  judge [expr {[llength $stray] == 0}] "request lanes in the west half, return lanes in the east half"
} elseif {$level eq "aiu_port"} {
  set order [lmap name {ret0_valid ret1_valid ret2_valid ret3_valid} {pin_x $name}]
  judge [expr {$order eq [lsort -real $order]}] "returns of channels 0 to 3 from west to east"
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  judge [expr {abs([pin_x fclk] - $middle) < 5.0 * $dbu}] \
    [format "fclk %.1f um from the middle of the south edge" [microns [expr {abs([pin_x fclk] - $middle)}]]]
  set order [lmap name {rsp_valid rsp_ready rsp_tag[0] rsp_sector[0] rsp_last rsp_write rsp_error rsp_rdata[0]} {
    pin_x $name
  }]
  judge [expr {$order eq [lsort -real $order]}] "response pins from west to east in the crossbar's order"
} else {
  set stray {}
  foreach inst [dict get $rows_of aiu_chan] {
    regexp {(\d+)$} [$inst getName] -> channel
    set box [$inst getBBox]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match ch${channel}_* $name]} continue
      set x [pin_x $name]
      if {$x < [$box xMin] || $x > [$box xMax]} {
        lappend stray $name
      }
    }
  }
  judge [expr {[llength $stray] == 0}] "each channel's lane pins in front of its partition"
  set order {}
  for {set port 0} {$port < 4} {incr port} {
    lappend order [pin_x req${port}_valid] [pin_x rsp${port}_valid]
  }
  judge [expr {$order eq [lsort -real $order]}] "crossbar ports 0 to 3 from west to east, requests before responses"

  # Each port's pins stand over its port partition and half of the channels beside it.
  set stray {}
  set reach [expr {int($widest_channel / 2 * $dbu)}]
  foreach inst [dict get $rows_of aiu_port] {
    regexp {(\d+)$} [$inst getName] -> port
    set box [$inst getBBox]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match req${port}_* $name] && ![string match rsp${port}_* $name]} continue
      set x [pin_x $name]
      if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach} {
        lappend stray $name
      }
    }
  }
  judge [expr {[llength $stray] == 0}] "each crossbar port's pins over its port partition ([llength $stray] not: [lrange $stray 0 2])"
}

# layers: no signal pin above the level's top routing layer, no supply wire above its supply layer
proc level_of {layer_name} {
  [[ord::get_db_tech] findLayer $layer_name] getRoutingLevel
}
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [level_of $routing_top]} {
        lappend high [$bterm getName]
      }
    }
  }
}
judge [expr {[llength $high] == 0}] "signal pins on $routing_top or below ([llength $high] above)"
set high 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > [level_of $supply_top]} {
        incr high
      }
    }
  }
}
judge [expr {$high == 0}] "supply wires on $supply_top or below ($high above)"

# supply pins on the supply layer, where the top lands on them
set wrong 0
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr count
      if {[[$box getTechLayer] getName] ne $supply_top} {
        incr wrong
      }
    }
  }
}
if {$level eq "aiu_port"} {
  judge [expr {$count > 0 && $wrong == 0}] "supply pins on $supply_top ($count shapes, $wrong elsewhere)"
}

# the flow's routing layers
set script [open flow/$level/place.tcl]
set text [read $script]
close $script
judge [expr {[regexp {set_routing_layers -signal M(\d)-M(\d) -clock M(\d)-M(\d)} $text -> low high clock_low clock_high] &&
  "M$high" eq $routing_top && "M$clock_high" eq $routing_top}] "the flow routes signals and clocks up to $routing_top"

# scan: every flop a scan flop
judge [expr {[llength $plain_flops] == 0 && [llength $flops] > 0}] \
  "every flop a scan flop ([llength $flops] scan, [llength $plain_flops] plain)"

if {$misses} {
  puts "$misses targets missed"
  exit 1
}
puts "all targets met"
