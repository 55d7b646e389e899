# ASAP7 kit, corners and wire values shared by both levels

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set site asap7sc7p5t

# layouts
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64} {
  read_lef $lef_dir/$macro.lef
}

# corners
# The macros have a typical view only, which stands in at both corners under a wider derate. A timing
# view of a block is written in a session with its own corner alone (CORNERS).
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set processes {slow SS typical TT fast FF}
define_corners {*}$corners
foreach corner $corners {
  set process [dict get $processes $corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  }
  foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# cells that repair may not add
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*}

# wire values
# Clock nets are estimated on M5, where the trees are routed, rather than on the platform's mean.
proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# one database and DEF per stage
proc save_stage {dir name} {
  file mkdir $dir
  write_db $dir/$name.odb
  write_def $dir/$name.def
}

# Area in um2 of the given instances, each flop at the size of the scan flop that replaces it
proc scan_area {insts} {
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Places ports in the given order, evenly from one point to another along an edge,
# taking the layers in turn
proc place_ports_along {names layers from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [llength $names]
  set index 0
  foreach name $names {
    set share [expr {($index + 0.5) / $count}]
    set x [expr {$x0 + ($x1 - $x0) * $share}]
    set y [expr {$y0 + ($y1 - $y0) * $share}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Port names that match a pattern, in bus order
proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}
