# aiu_chan placement

source flow/common.tcl
set build $::env(BUILD_DIR)

read_db $build/4_scan.odb
read_sdc $::env(SDC)
set_wire_values
set_routing_layers -signal M2-M6 -clock M2-M6

# forwarded clock cells
# Left to the placer, all eight clock gates gather near scan_en's pin on the west edge, and the far
# lanes' clocks then run 35 um further than their data. Each lane's gate and inverter are fixed in
# the first rows right above its tx_clk pin, in the middle of its launch flops.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc fix_in_row {inst x row} {
  lassign [$row getOrigin] row_x row_y
  set width [[$inst getMaster] getWidth]
  set x [expr {$row_x + (($x - $width / 2 - $row_x) / $::site_width) * $::site_width}]
  set taken {}
  foreach other [[ord::get_db_block] getInsts] {
    if {[$other getPlacementStatus] eq "NONE" || [$other getPlacementStatus] eq "UNPLACED"} continue
    set box [$other getBBox]
    if {[$box yMin] <= $row_y && [$box yMax] > $row_y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set x [expr {$x + $::site_width}]
        set moved 1
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
}
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]]
for {set lane 0} {$lane < 8} {incr lane} {
  set box [[$block findBTerm tx_clk$lane] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  fix_in_row [$block findInst u_tx.u_lane$lane.u_inv.u_inv] $x [lindex $rows 0 0]
  fix_in_row [$block findInst u_tx.u_lane$lane.u_gate.u_icg] $x [lindex $rows 1 0]
}

# port buffers
buffer_ports

# return lane regions
# A lane's region takes its clock mux, the registers on the lane clock, the logic in front of the FIFO
# entries and the write pointer back to the registers and pins, the inverter behind each entry, and
# the lane's port buffers. The regions fence their cells and keep others out, so that a buffer that
# repair puts on such a net would have to stand outside, where a lane in the middle of the row has no
# free rows near it. They are therefore held for global placement alone.
proc fanin_cone {pins} {
  set cone {}
  set pending $pins
  while {[llength $pending]} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set inst [$other getInst]
      if {[dict exists $cone $inst] || [regexp {^(SDFH|DFF|DLL|ICG)} [[$inst getMaster] getName]]} continue
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  dict keys $cone
}

for {set lane 0} {$lane < 8} {incr lane} {
  set region [$block findRegion rx_lane$lane]
  set prefix "u_rx.g_lane\\\[$lane\\\].u_lane."
  set members {}
  set write_pins {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] != 0} continue
    set rest [string range $name [string length $prefix] end]
    if {![regexp {^(entries|write_gray|u_request_sync\.|u_clock_mux\.)} $rest]} continue
    lappend members $inst
    if {[regexp {^(entries|write_gray)} $rest]} {
      lappend write_pins [$inst findITerm D]
      foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
          lappend members [$iterm getInst]
        }
      }
    }
  }
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match "rx_data$lane\\\[*" $name] && $name ne "rx_clk$lane"} continue
    foreach iterm [[$port getNet] getITerms] {
      lappend members [$iterm getInst]
    }
  }
  foreach inst [lsort -unique [concat $members [fanin_cone $write_pins]]] {
    if {[$inst getRegion] eq "NULL"} {
      $region addInst $inst
    }
  }
  puts "region rx_lane$lane: [llength [$region getRegionInsts]] cells"
}

# global placement
global_placement -timing_driven -routability_driven -density 0.68

# regions released
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# scan chains
source flow/aiu_chan/chains.tcl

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
