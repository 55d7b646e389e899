# aiu_port floorplan: outline, join memories, pins and taps

source flow/common.tcl
set build $::env(BUILD_DIR)

read_verilog $::env(NETLIST)
link_design aiu_port
read_sdc $::env(SDC)
set_wire_values
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

set banks {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend banks $inst
  } else {
    lappend cells $inst
  }
}
if {[llength $banks] != 4} {
  error "floorplan: [llength $banks] join memories found, 4 expected"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

# outline
# The die is 106 um wide, for the 1,133 pins of the south edge and for the join group's pin channel.
# At the channel partition's 84 um the channel is 15 um wide, and global routing after placement
# asked for up to 631% of its tracks; at 100 um it is 31 um and routed with four return credits a
# channel. With five, the return buffer's four more entries crowded the channel's edges at the banks'
# pins, and the router left 25,719 violations at 100 um. At 866 rows it left 51,577 after three
# rounds at 104 um and 2,072 at 105 um, while at 106 um the channel is 37 um and routes clean.
# The core takes 866 rows, where the routed cells and macros fill 62.7% of it. Fewer rows routed clean
# but missed setup at the slow corner: at 858 rows (64.0%) the routed layout missed by 58.5 ps and its
# repair left 16.5 ps, and at 848 rows (64.1%) the routed repair in shift mode laid hold buffers on
# long wires at the return inputs, which took setup from -7.1 to -146.6 ps. At 862 rows the router
# still had 56,907 violations after three rounds, so the partition stays just below the target.
set die_width 106.0
set core_space 1.08
set sites [expr {int(($die_width - 2 * $core_space) / 0.054)}]
set rows 866
set cell_area [scan_area $cells]
set macro_area [scan_area $banks]
initialize_floorplan -rows $rows -sites $sites -core_space $core_space -site $site
source $platform/openRoad/make_tracks.tcl
puts [format "outline: %d sites x %d rows for %.1f um2 of the scan netlist's cells and %.1f um2 of macros" \
  $sites $rows $cell_area $macro_area]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set die [$block getDieArea]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_right $die_top \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# join memories
# The four banks form a 2 x 2 group flush with the west and east core edges, so that no narrow rows
# stand beside them. The west bank of each row is mirrored, and both face the pin channel in the
# middle, which holds the bank write buffers and the drain's read multiplexers. Returns come in from
# the south through the input registers and the port return buffer, and completed lines leave north
# through the drain and the response merge, so the group stands between those two bands. The rows
# stand 16 um apart so that the nets of the lower row can also leave sideways.
# A bank's read data pins take the lowest 12 um of its pin edge, so the drain's multiplexers stand
# between the two rows' read data, 63 um apart. With the lower row turned upside down they met around
# the gap between the rows, but 2,278 nets then had to cross the lower half of the channel, which has
# 2,137 tracks across, and global routing failed.
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set row_gap 16.0
set group_height [expr {2 * $bank_height + $row_gap}]
set south_share 0.55
set group_bottom [expr {$core_bottom + ($core_top - $core_bottom - $group_height) * $south_share}]
set group_top [expr {$group_bottom + $group_height}]
set index 0
foreach inst $banks {
  set column [expr {$index % 2}]
  set row [expr {$index / 2}]
  set x [expr {$column ? $core_right - $bank_width : $core_left}]
  set y [expr {$group_bottom + $row * ($bank_height + $row_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$column ? "R0" : "MY"}]
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "floorplan: join group %.1f to %.1f um high, pin channel %.1f um wide" $group_bottom $group_top \
  [expr {$core_right - $core_left - 2 * $bank_width}]]

# south pins: returns from channel 0 in the west to channel 3 in the east, fclk in the middle
# Each channel's credit stands at the end of its returns, on the side of that channel's wire.
set south {}
for {set channel 0} {$channel < 4} {incr channel} {
  set south [concat $south [port_names ret${channel}_*] [list "ret_credit\[$channel\]"]]
}
set south [linsert $south [expr {[llength $south] / 2}] fclk]
place_ports_along $south {M3 M5} [list 1.0 0] [list [expr {$die_right - 1.0}] 0]

# north pins: the response port in the crossbar's order
set north {}
foreach pattern {rsp_valid rsp_ready rsp_tag* rsp_sector* rsp_last rsp_write rsp_error rsp_rdata*} {
  set north [concat $north [port_names $pattern]]
}
place_ports_along $north {M3 M5} [list 1.0 $die_top] [list [expr {$die_right - 1.0}] $die_top]

# west and east pins: slot allocation, records, status, reset and test
# The top's slot allocator, metadata writer and status read stand in the band south of the partition,
# so these pins take the south end of the west edge, and the long wire up to the tracker and the
# response merge lies inside the partition. Signals stay below the M6 supply layer, so these pins are
# on M4 alone, two tracks apart at least. The scan outputs stand across from the scan inputs.
set west {}
foreach pattern {alloc_* free_* record_* beat_count* error_count* port_idle fab_rst_n scan_clk test_mode scan_en
    scan_in*} {
  set west [concat $west [port_names $pattern]]
}
set east [port_names scan_out*]
set pitch 0.192
set pins_bottom 2.0
set pins_top [expr {$pins_bottom + [llength $west] * $pitch}]
place_ports_along $west {M4} [list 0 $pins_top] [list 0 $pins_bottom]
set scan_top [expr {$pins_bottom + [llength $east] * $pitch}]
place_ports_along $east {M4} [list $die_right $scan_top] [list $die_right $pins_bottom]

# west pins: error beats
# The error queue feeds the response merge's beat register, which spreads over the channel. With the
# pins in the band above the group, the queue's full flags stood in the channel 100 um below them, and
# lerr_valid missed setup by 2.5 ps once shift-mode hold had its buffers. The pins face the gap
# between the rows instead.
set gap_bottom [expr {$group_bottom + $bank_height}]
place_ports_along [port_names lerr_*] {M4} [list 0 [expr {$gap_bottom + $row_gap - 2.0}]] \
  [list 0 [expr {$gap_bottom + 2.0}]]

# boundary registers of the west pins
# The registers of the slot allocation, record and status pins stay in the band above the group,
# beside the tracker and the response merge, and the port buffers at the pins drive the long wire.
# Placed freely, the registers and their logic came down to the pins, and the pin channel, whose lower
# half already carries as many nets as it has tracks, took the nets up to the tracker and the merge:
# at 900 rows placement foretold 54,669 first-pass router violations, and 34,612 with the registers
# held north. The walk from a pin passes through buffers and inverters, two cells deep at most, since
# an output leaves its register's QN through an inverter.
proc boundary_registers {net} {
  set registers {}
  set nets [list $net]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend registers $inst
        } elseif {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

set region [odb::dbRegion_create $block west_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round(($group_top + 2.0) * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]
set group [odb::dbGroup_create $region west_registers]
foreach pattern {alloc_* free_* record_* beat_count* error_count* port_idle} {
  foreach name [port_names $pattern] {
    foreach inst [boundary_registers [[$block findBTerm $name] getNet]] {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
    }
  }
}
puts "floorplan: [llength [$group getInsts]] registers of the west pins held above the group"

# taps
# Rows stop 2 um short of the macros above and below them, and 7 um short of their pin edges, which
# leaves the pins' M4 escapes into the channel free of cells. With 2 um there, 9 gcell edges of the
# channel were short of tracks after placement; with 4 um, the five-credit return buffer's cells still
# crowded the escapes (18,657 first-pass violations at 7 um against 29,069 at 4 um).
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 7 -halo_width_y 2

save_stage $build 2_floorplan
