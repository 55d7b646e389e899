# Parasitics of a level's final layout for the one corner of this session (CORNERS), written to SPEF

source flow/common.tcl
set build $::env(BUILD_DIR)

read_db $build/8_final.odb

# The kit has one set of extraction rules, which serves every corner, as in the final stage.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
