# Swaps every DFFHQN for the SDFH of the same drive and threshold, under the same name. SE goes to
# scan_en, and SI to the flop's own QN, which holds it in shift until the chains are stitched.

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr count
  }
  puts "scan: $count flops swapped"
}

# Synthesis ties the test enable of each clock gate it infers to a constant low. Those SE pins move to
# scan_en, so that shift clocks every flop. Gates whose SE the RTL drives keep their net, and a tie
# cell that is left without loads goes.
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc connect_gate_tests {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net ne "NULL"} {
      set driver [tie_driver $net]
      if {$driver eq ""} continue
      $se disconnect
      lappend ties $driver
    }
    $se connect $scan_enable
    incr count
  }
  foreach tie [lsort -unique $ties] {
    set net [[$tie findITerm L] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  puts "scan: $count clock gate test enables on scan_en"
}
