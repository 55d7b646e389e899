# aiu_port views for the top: LEF abstract and one timing model for the corner of this session

source flow/common.tcl
set build $::env(BUILD_DIR)

read_db $build/8_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name aiu_port_$corner $build/aiu_port_$corner.lib

# abstract
# The writer blocks every layer that holds a shape over the whole die. That is right for M1 to M5,
# which the partition's signals use, but on M6 the partition has only its supply straps, and the top
# runs its crossbar trunks between them. The M6 obstruction is therefore written again as the straps.
if {$corner eq "slow"} {
  set lef $build/aiu_port.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set straps {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr {double($value) / $dbu}
        }]
      }
    }
  }
  if {![llength $straps]} {
    error "abstract: no M6 supply straps found"
  }
  set rects [lmap strap [lsort -real -index 1 $straps] {format "     RECT  %s ;" [join $strap]}]

  set channel [open $lef]
  set text [read $channel]
  close $channel
  set whole "\n    LAYER M6 ;\n     RECT  0 0 \[0-9.\]+ \[0-9.\]+ ;\n"
  if {![regsub $whole $text "\n    LAYER M6 ;\n[join $rects \n]\n" text]} {
    error "abstract: no M6 obstruction over the whole die in $lef"
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  puts "abstract: M6 blocked by [llength $rects] supply straps"
}
