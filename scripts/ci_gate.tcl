# Judges each level's placement reports and exits 1 on a miss that signoff/pending does not list.
# tclsh scripts/ci_gate.tcl BUILD_DIR LEVEL..

lassign $argv build
set levels [lrange $argv 1 end]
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

foreach level $levels {
  set reports $build/$level/reports
  foreach name {place_summary.txt place_check.txt place_macros.txt} {
    if {![file exists $reports/$name]} {
      puts "FAIL  ${level}_place  $reports/$name is missing"
      incr failures
    }
  }
  if {![file exists $reports/place_summary.txt] || ![file exists $reports/place_check.txt] ||
      ![file exists $reports/place_macros.txt]} continue

  # setup slack
  set summary [read_file $reports/place_summary.txt]
  if {![regexp -line {^worst slack max (\S+)} $summary -> wns] || ![string is double -strict $wns]} {
    puts "FAIL  ${level}_place_wns  no worst slack in place_summary.txt"
    incr failures
  } else {
    regexp -line {^tns max (\S+)} $summary -> tns
    judge ${level}_place_wns [expr {$wns < 0}] "worst setup slack $wns ps, total $tns ps"
  }

  # unconstrained endpoints
  set check [read_file $reports/place_check.txt]
  set unconstrained 0
  set examples {}
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?\.\n((?:  \S+\n)*)} $check -> unconstrained list]} {
    set examples [lrange [string trim $list] 0 3]
  }
  judge ${level}_place_unconstrained [expr {$unconstrained > 0}] \
    "$unconstrained unconstrained endpoints[expr {$unconstrained ? " (such as [join $examples {, }])" : ""}]"

  # macros placed and apart
  set macros {}
  foreach line [split [string trim [read_file $reports/place_macros.txt]] \n] {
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
  judge ${level}_place_macros [expr {[llength $unplaced] + [llength $overlaps] > 0 || [llength $macros] == 0}] $text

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
