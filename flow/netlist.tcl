# Final netlist and its functional copy

set build $::env(BUILD_DIR)
# the final layout, or the stage given, where a level's flow stops earlier
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_final"}]
read_db $build/$stage.odb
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

# At the top, each chain enters partition 0 through the top's own scan flops and a lockup latch, where
# the RTL joins partition 0 straight to scan_in. With scan_en held at 0 neither path carries function,
# so the copy joins the partition's scan inputs to the ports as the RTL does.
set first_partition [$block findInst u_chan0]
if {$first_partition ne "NULL"} {
  foreach iterm [$first_partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match {scan_in*} $pin]} continue
    $iterm disconnect
    $iterm connect [[$block findBTerm $pin] getNet]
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
