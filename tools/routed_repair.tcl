# Routed repair for flow/aiu/eco.tcl, flow/aiu/shift.tcl and flow/aiu/slew.tcl: laypnr's rounds of repair, incremental
# routing and extraction, each round kept only if it gains. Its repair_design pass is left out
# (-skip_design), because it asked for 12,000 buffers on limits of its own at the partition pins, where
# the sign-off limits are met. The caller sets ::repair_hold_margin in ps, and ::repair_total_slack to 1
# where every gain in total slack is worth a round (-all_gains, four rounds): by default the rounds
# stop once the worst miss is out of their reach. A caller that has held every net but those it wants
# mended sets ::repair_limits to 1, which keeps the repair_design pass.
set options [list -setup_margin 5 -hold_margin $::repair_hold_margin]
if {![info exists ::repair_limits] || !$::repair_limits} {
  lappend options -skip_design
}
if {[info exists ::repair_total_slack] && $::repair_total_slack} {
  lappend options -all_gains -rounds 4
}
repair_routed_timing -extract_args "-ext_model_file $::platform/rcx_patterns.rules" {*}$options
