# Scan chains by location, with lockup latches where a chain changes clock tree

# Clock root of every scan flop, found by following each root cell's output through buffers,
# inverters and clock gates. Returns a dict of flop name to root name.
proc scan_clock_roots {roots} {
  set block [ord::get_db_block]
  set domains {}
  foreach root $roots {
    set inst [$block findInst $root]
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
          dict set domains [$sink getName] $root
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
          lappend pending [[$sink findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          lappend pending [[$sink findITerm Y] getNet]
        }
      }
    }
  }
  return $domains
}

# Orders instances in horizontal strips of the given height (um), walking each strip in turn
# from the other end, strips from top to bottom.
proc scan_serpentine {insts strip} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set height [expr {int($strip * $dbu)}]
  set strips {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend strips [expr {$y / $height}] [list $x $inst]
  }
  set order {}
  set west_first 1
  foreach key [lsort -integer -decreasing [dict keys $strips]] {
    set row [lsort -integer -index 0 [dict get $strips $key]]
    if {!$west_first} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 1]
    }
    set west_first [expr {!$west_first}]
  }
  return $order
}

# Splits instances into those nearest a point (database units) and the rest
proc scan_nearest {insts point count} {
  lassign $point x y
  set ranked [lsort -integer -index 0 [lmap inst $insts {
    lassign [$inst getLocation] ix iy
    list [expr {abs($ix - $x) + abs($iy - $y)}] $inst
  }]]
  set ranked [lmap item $ranked {lindex $item 1}]
  list [lrange $ranked 0 [expr {$count - 1}]] [lrange $ranked $count end]
}

# Creates a cell of the given master at a point (database units), to be legalized later
proc scan_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# Port location in database units
proc scan_port_point {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitches one chain from port scan_in through the flops in order to port scan_out.
# The flops have only QN, so every flop inverts the shifted data. A negative-level latch on the
# clock of the flop before it is put wherever the clock root changes, and at scan_out, so that the
# next tree or the top may clock late by up to half a period. Each port gets a buffer.
# Returns the chain as names, latches as lockup:NAME.
proc stitch_scan_chain {name scan_in scan_out flops domains latch_master buffer_master} {
  set block [ord::get_db_block]

  # scan input
  lassign [scan_port_point $scan_in] x y
  set buffer [scan_cell ${name}_in_buf $buffer_master $x $y]
  [$buffer findITerm A] connect [[$block findBTerm $scan_in] getNet]
  set data [scan_net ${name}_in]
  [$buffer findITerm Y] connect $data

  set record {}
  set previous ""
  set latches 0
  foreach flop $flops {
    set inst [$block findInst $flop]
    if {$previous ne "" && [dict get $domains $previous] ne [dict get $domains $flop]} {
      set data [scan_lockup $name [incr latches] $previous $data $latch_master]
      lappend record lockup:${name}_lockup$latches
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $data
    set data [[$inst findITerm QN] getNet]
    lappend record $flop
    set previous $flop
  }
  lassign [scan_port_point $scan_out] x y
  set data [scan_lockup $name [incr latches] $previous $data $latch_master [list $x $y]]
  lappend record lockup:${name}_lockup$latches

  # scan output, whose tie cell goes
  set port_net [[$block findBTerm $scan_out] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [scan_cell ${name}_out_buf $buffer_master $x $y]
  [$buffer findITerm A] connect $data
  [$buffer findITerm Y] connect $port_net
  return $record
}

# Latch after the given flop, on that flop's clock net, placed at the flop or at the given point
proc scan_lockup {name index flop data master {point {}}} {
  set source [[ord::get_db_block] findInst $flop]
  lassign [expr {[llength $point] ? $point : [$source getLocation]}] x y
  set latch [scan_cell ${name}_lockup$index $master $x $y]
  [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
  [$latch findITerm D] connect $data
  set out [scan_net ${name}_lockup${index}_q]
  [$latch findITerm Q] connect $out
  return $out
}
