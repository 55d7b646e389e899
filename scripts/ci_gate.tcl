# Judges each level's placement and routing reports and exits 1 on a miss that signoff/pending does
# not list.
# tclsh scripts/ci_gate.tcl BUILD_DIR place|final LEVEL..

lassign $argv build depth
set levels [lrange $argv 2 end]
if {$depth ni {place final}} {
  puts "FAIL  usage: ci_gate.tcl BUILD_DIR place|final LEVEL.."
  exit 1
}
set failures 0

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# pending rows under the project's own keys (no colon)
set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [read_file signoff/pending] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set key [lindex [regexp -inline {^\S+} $line] 0]
    if {[string first : $key] < 0} {
      dict set pending $key [string trim [string range $line [string length $key] end]]
    }
  }
}

# A key that misses and is listed prints as pending. A listed key that no longer misses fails, so that
# the list stays true.
proc judge {key missed text} {
  set listed [dict exists $::pending $key]
  if {$missed && $listed} {
    puts "pending  $key  $text ([dict get $::pending $key])"
  } elseif {$missed} {
    puts "FAIL  $key  $text"
    incr ::failures
  } elseif {$listed} {
    puts "FAIL  $key  listed in signoff/pending but met: $text"
    incr ::failures
  } else {
    puts "pass  $key  $text"
  }
}

# macros placed, legal and apart
proc judge_macros {key path} {
  set macros {}
  foreach line [split [string trim [read_file $path]] \n] {
    lappend macros $line
  }
  set unplaced {}
  set overlaps {}
  foreach macro $macros {
    lassign $macro name status
    if {$status ni {PLACED FIRM LOCKED COVER}} {
      lappend unplaced $name
    }
  }
  for {set first 0} {$first < [llength $macros]} {incr first} {
    lassign [lindex $macros $first] name - x0 y0 x1 y1
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
      lassign [lindex $macros $second] other - u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        lappend overlaps "$name/$other"
      }
    }
  }
  set text "[llength $macros] macros, [llength $unplaced] unplaced, [llength $overlaps] overlapping"
  set examples [lrange [concat $unplaced $overlaps] 0 3]
  if {[llength $examples]} {
    append text " (such as [join $examples {, }])"
  }
  judge $key [expr {[llength $unplaced] + [llength $overlaps] > 0 || [llength $macros] == 0}] $text
}

# The endpoints that a pending row of unconstrained endpoints covers, as a dict of patterns and counts.
# The row's reason begins with their number and list, such as "10 endpoints: tx_clk? (8),
# u_fab_reset.stage1*/D (1) and u_ring_reset.stage1*/D (1)." In a pattern * and ? are wildcards and
# brackets stand for themselves.
proc listed_endpoints {key} {
  set reason [dict get $::pending $key]
  if {![regexp {^(\d+) endpoints?: (.*?\(\d+\))\.(?:\s|$)} $reason -> total list]} {
    return -code error "its reason does not begin with the endpoints it covers"
  }
  set patterns {}
  set sum 0
  foreach {- pattern count} [regexp -all -inline {(\S+) \((\d+)\)} $list] {
    dict set patterns $pattern $count
    incr sum $count
  }
  regsub -all {\S+ \(\d+\)} $list {} rest
  if {[string trim [string map {, {} and {}} $rest]] ne "" || $sum != $total} {
    return -code error "cannot read its list of endpoints ($total endpoints: $list)"
  }
  return $patterns
}

proc endpoint_matches {pattern name} {
  string match [string map {\\ \\\\ [ \\[ ] \\]} $pattern] $name
}

# unconstrained endpoints in a check_setup report
# A listed row covers exactly the endpoints that it names. Any other endpoint, or a pattern whose count
# differs from the report, fails.
proc judge_unconstrained {key path} {
  set check [read_file $path]
  set names {}
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?\.\n((?:  \S+\n)*)} $check -> count list]} {
    set names [lmap line [split [string trim $list] \n] {string trim $line}]
    if {[llength $names] != $count} {
      puts "FAIL  $key  $path gives $count unconstrained endpoints and lists [llength $names]"
      incr ::failures
      return
    }
  } elseif {[string match -nocase *unconstrained* $check]} {
    puts "FAIL  $key  cannot read the unconstrained endpoints in $path"
    incr ::failures
    return
  }
  set text "[llength $names] unconstrained endpoints"
  if {[llength $names]} {
    append text " (such as [join [lrange $names 0 3] {, }])"
  }
  if {![llength $names] || ![dict exists $::pending $key]} {
    judge $key [expr {[llength $names] > 0}] $text
    return
  }

  if {[catch {listed_endpoints $key} patterns]} {
    puts "FAIL  $key  signoff/pending: $patterns"
    incr ::failures
    return
  }
  set found [dict map {pattern count} $patterns {list}]
  set other {}
  foreach name $names {
    set covered 0
    foreach pattern [dict keys $patterns] {
      if {[endpoint_matches $pattern $name]} {
        dict lappend found $pattern $name
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend other $name
    }
  }
  set misses {}
  if {[llength $other]} {
    lappend misses "[llength $other] not named in signoff/pending ([join [lrange $other 0 3] {, }])"
  }
  dict for {pattern matched} $found {
    if {[llength $matched] != [dict get $patterns $pattern]} {
      lappend misses "$pattern matches [llength $matched], listed as [dict get $patterns $pattern]"
    }
  }
  if {[llength $misses]} {
    puts "FAIL  $key  $text: [join $misses {; }]"
    incr ::failures
  } else {
    judge $key 1 "$text, each named in signoff/pending"
  }
}

# placement: setup slack with ideal clocks, constraint coverage, macros
proc judge_place {level reports} {
  foreach name {place_summary.txt place_check.txt place_macros.txt} {
    if {![file exists $reports/$name]} {
      puts "FAIL  ${level}_place  $reports/$name is missing"
      incr ::failures
    }
  }
  if {![file exists $reports/place_summary.txt] || ![file exists $reports/place_check.txt] ||
      ![file exists $reports/place_macros.txt]} return

  # setup slack
  set summary [read_file $reports/place_summary.txt]
  if {![regexp -line {^worst slack max (\S+)} $summary -> wns] || ![string is double -strict $wns]} {
    puts "FAIL  ${level}_place_wns  no worst slack in place_summary.txt"
    incr ::failures
  } else {
    regexp -line {^tns max (\S+)} $summary -> tns
    judge ${level}_place_wns [expr {$wns < 0}] "worst setup slack $wns ps, total $tns ps"
  }

  # unconstrained endpoints
  judge_unconstrained ${level}_place_unconstrained $reports/place_check.txt

  judge_macros ${level}_place_macros $reports/place_macros.txt
}

# routed layout: slack at each corner in both modes on extracted parasitics, constraints that match
# nothing, coverage, macros, wiring, supplies and the router's DRC count
proc judge_final {level reports} {
  foreach name {final_summary.txt final_check.txt final_macros.txt route_drc.rpt} {
    if {![file exists $reports/$name]} {
      puts "FAIL  ${level}_final  $reports/$name is missing"
      incr ::failures
      return
    }
  }
  set summary [read_file $reports/final_summary.txt]
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      if {![regexp -line "^worst slack $delay $corner (\\S+)\$" $summary -> slack] ||
          ![string is double -strict $slack]} {
        puts "FAIL  ${level}_final_${kind}_$corner  no worst $kind slack at the $corner corner"
        incr ::failures
        continue
      }
      judge ${level}_final_${kind}_$corner [expr {$slack < 0}] "worst $kind slack $slack ps at the $corner corner"
    }
  }

  # shift mode, timed in a session of its own on the same layout and extraction
  set shift $reports/final_shift_summary.txt
  if {![file exists $shift]} {
    puts "FAIL  ${level}_final_shift  $shift is missing"
    incr ::failures
  } else {
    set summary_shift [read_file $shift]
    foreach corner {slow fast} {
      foreach {kind delay} {setup max hold min} {
        set key ${level}_final_shift_${kind}_$corner
        if {![regexp -line "^worst slack $delay $corner (\\S+)\$" $summary_shift -> slack] ||
            ![string is double -strict $slack]} {
          puts "FAIL  $key  no worst shift-mode $kind slack at the $corner corner"
          incr ::failures
          continue
        }
        judge $key [expr {$slack < 0}] "worst shift-mode $kind slack $slack ps at the $corner corner"
      }
    }
  }

  foreach {key pattern} {unrouted {unrouted nets} supply {unconnected supply pins}} {
    if {![regexp -line "^$pattern (\\d+)(.*)\$" $summary -> count examples]} {
      puts "FAIL  ${level}_$key  no count of $pattern"
      incr ::failures
      continue
    }
    judge ${level}_$key [expr {$count > 0}] "$count $pattern[expr {$count ? " ([string trim $examples])" : ""}]"
  }

  # The SDC is read again in the final stage, whose log shows each object that a constraint names and
  # the design lacks.
  set log [file dirname $reports]/8_final.log
  if {![file exists $log]} {
    puts "FAIL  ${level}_sdc_unmatched  $log is missing"
    incr ::failures
  } else {
    set unmatched [regexp -all -inline -line {^\[WARNING STA-036\d\] .* not found\.$} [read_file $log]]
    judge ${level}_sdc_unmatched [expr {[llength $unmatched] > 0}] \
      "[llength $unmatched] constraint objects not found[expr {[llength $unmatched] ? " ([lindex $unmatched 0])" : ""}]"
  }

  judge_unconstrained ${level}_final_unconstrained $reports/final_check.txt
  judge_macros ${level}_final_macros $reports/final_macros.txt

  # Each violation in the router's report starts with its type.
  set violations [regexp -all -line {^\s*violation type:} [read_file $reports/route_drc.rpt]]
  judge ${level}_route_drc [expr {$violations > 0}] "$violations router DRC violations"
}

foreach level $levels {
  set reports $build/$level/reports
  if {$depth eq "place"} {
    judge_place $level $reports
  } else {
    judge_final $level $reports
  }

  # floorplan and scan targets
  set check $reports/floorplan_check.txt
  if {![file exists $check]} {
    puts "FAIL  ${level}_floorplan  $check is missing"
    incr failures
    continue
  }
  set text [read_file $check]
  if {![regexp -line {^(all targets met|\d+ targets missed)$} $text]} {
    puts "FAIL  ${level}_floorplan  the floorplan check did not finish"
    incr failures
    continue
  }
  set missed [regexp -all -line {^FAIL  .*$} $text]
  set first [lindex [regexp -inline -line {^FAIL  .*$} $text] 0]
  judge ${level}_floorplan [expr {$missed > 0}] "$missed targets missed [string range $first 6 end]"
}

exit [expr {$failures > 0}]
