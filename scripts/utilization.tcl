# Utilization and the channels between partitions of a final layout (LEVEL, DEF, at the top BLOCK_LEFS)

set misses 0

proc judge {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::misses
  }
}

proc give_up {text} {
  puts "FAIL  $text"
  puts "1 targets missed"
  exit 1
}

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {$level ni {aiu_chan aiu_port aiu}} {
  give_up "LEVEL not understood ($level)"
}
if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
  give_up "cannot read DEF"
}
if {$level eq "aiu"} {
  if {![info exists ::env(BLOCK_LEFS)] || [llength $::env(BLOCK_LEFS)] != 2} {
    give_up "BLOCK_LEFS names no two partition abstracts"
  }
  foreach lef $::env(BLOCK_LEFS) {
    if {![file readable $lef]} {
      give_up "cannot read $lef"
    }
  }
}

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
if {[catch {read_def $::env(DEF)} message]} {
  give_up "read_def failed: $message"
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc area {box} {
  expr {double([$box getDX]) * [$box getDY] / $::dbu / $::dbu}
}

# targets
# The outline is sized to 64% for the scan netlist, and the flow's buffers and repair may add up to
# 5 points, as in the floorplan check.
set least 0.63
set most 0.69
set widest_channel 12.0

# cells and macros
# Fill, decaps and taps carry no logic and are left out; tie cells count.
set partitions {}
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in {aiu_chan aiu_port}} {
    lappend partitions $inst
  } elseif {[$master isBlock] || [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set used [expr {$used + [area [$inst getBBox]]}]
    incr cells
  }
}

# utilization
# A partition counts over its core; the top counts its own cells and macros over its core less the
# partition footprints.
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
foreach inst $partitions {
  set free [expr {$free - [area [$inst getBBox]]}]
}
if {$cells == 0 || $free <= 0} {
  give_up "no cells or no free core in $::env(DEF)"
}
set utilization [expr {$used / $free}]
judge [expr {$utilization >= $least && $utilization <= $most}] [format \
  "utilization %.1f%% (%.0f of %.0f um2, %d cells and macros) within %.0f to %.0f%%" [expr {100 * $utilization}] \
  $used $free $cells [expr {100 * $least}] [expr {100 * $most}]]

# channels between partitions, in each row
if {$level eq "aiu"} {
  judge [expr {[llength $partitions] == 8}] "[llength $partitions] partitions placed, 8 wanted"
  foreach kind {aiu_chan aiu_port} {
    set boxes {}
    foreach inst $partitions {
      if {[[$inst getMaster] getName] ne $kind} continue
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$inst getName]]
    }
    set boxes [lsort -integer -index 0 $boxes]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
      set width [expr {double([lindex $right 0] - [lindex $left 1]) / $dbu}]
      judge [expr {$width >= 0 && $width <= $widest_channel}] [format "channel %.2f um between %s and %s, at most %.0f" \
        $width [lindex $left 2] [lindex $right 2] $widest_channel]
    }
  }
}

if {$misses} {
  puts "$misses targets missed"
  exit 1
}
puts "all targets met"
