# Final netlist and its functional copy

set build $::env(BUILD_DIR)
read_db $build/8_final.odb
write_verilog $::env(NETLIST)

# functional copy
# The scan outputs leave the copy because the stitched chains drive them, and the RTL has no
# chains. Cells without signal pins (taps, fill) hold no logic and are left out too.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match {scan_out*} [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
  if {[llength [lsearch -all -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
    lappend physical [$master getName]
  }
}
puts "netlist: functional copy without [join $physical {, }]"
write_verilog -remove_cells $physical $::env(FUNCTIONAL_NETLIST)
