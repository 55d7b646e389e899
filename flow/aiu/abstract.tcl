# aiu views for the chip: LEF abstract and one timing model for the corner of this session

source flow/common.tcl
source flow/aiu/partitions.tcl
set build $::env(BUILD_DIR)

read_db $build/8_final.odb
read_partitions
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name aiu_$corner $build/aiu_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/aiu.lef
}
