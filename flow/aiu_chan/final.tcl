# aiu_chan fill, final database and reports

source flow/common.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/$::env(CHAN_ROUTED).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# fill
# Each threshold has its own implant, so each gets its own fill and decap cells.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

save_stage $build 8_final
write_verilog $build/8_final.v

# timing, wiring and supplies on extracted wires
source flow/route_reports.tcl
