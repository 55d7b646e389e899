# aiu slew repair on the routed layout

source flow/common.tcl
source flow/aiu/partitions.tcl
source flow/aiu/repair.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/7_2_eco.odb
read_partitions
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal M2-M7 -clock M2-M7

# nets over the slew limit
# The global-route repair leaves nets with less than 100 ps of setup slack to the timing repair, and
# the routed repair leaves slew as routed, so long nets near the request loop, the return transport
# registers and the configuration relays end over the 320 ps limit (131 pins on a trial layout of run
# record 36 before this stage). Only the nets that drive a pin within a tenth of the limit are opened
# to repair here, by the slew itself rather than a pin's own limit. Every other net is held, so the
# partition pins, whose own views ask for less, keep their wiring, as in the global-route repair.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/slew.spef
read_spef $build/slew.spef
set_max_transition 288 [current_design]
with_output_to_variable violations {report_check_types -max_slew -violators}
set_max_transition 320 [current_design]
set repair_nets {}
foreach line [split $violations "\n"] {
  if {![string match *VIOLATED* $line] || [lindex $line 2] <= 288.0} continue
  set name [string map {[ \\[ ] \\]} [lindex $line 0]]
  set pins [get_pins -quiet $name]
  set net [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $name]}]
  if {[llength $net]} {
    dict set repair_nets [get_full_name $net] 1
  }
}
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $repair_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
puts "slew: [dict size $repair_nets] nets opened to repair"

# routed repair
# The repeaters come from the SLVT buffers alone, as in placement and on the global routes.
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
set ::repair_hold_margin 2
set ::repair_limits 1
source $::env(ROUTED_REPAIR)
foreach net $held {
  $net setDoNotTouch 0
}
check_placement

save_stage $build 7_3_slew
