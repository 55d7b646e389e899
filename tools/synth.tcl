# gatesyn tools/synth.tcl TOP SDC OUT_DIR BLACKBOXES RTL_FILES..
lassign $argv top sdc out_dir blackboxes
set rtl_files [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# slow corner libraries
# RVT comes first because the first library sets the units. The macros come last.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# cells kept out of the netlist
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN, which the layout swaps for SDFH.
# Scan flops come only from the layout. Inferred clock gates are the RVT ICGx2 alone, so every
# other gate stays out.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF*}
set_dont_use {ICGx1* ICGx2p* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL}

# clock gating
# Enables of eight bits or more become clock gates. Synthesis ties their SE pins low, and the scan
# step of the layout moves them to scan_en. The return lanes' FIFO entries keep their multiplexers,
# because a gate in a lane's tree is a level more than its 100 ps insertion allows.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 8 -except {u_rx.g_lane*.u_lane.entries*}

# registers
# Registers keep their names and polarity, also constant and equal ones, so that the
# equivalence check and the sign-off's RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set box_options {}
foreach box $blackboxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# The hints let the equivalence check pair the gated registers with their enables.
synthesize -stages $out_dir/stages
write_hints $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
