# Routed repair for flow/aiu/eco.tcl: laypnr's rounds of repair, incremental routing and extraction,
# each round kept only if it gains. Its repair_design pass is left out (-skip_design), because it
# asked for 12,000 buffers on limits of its own at the partition pins, where the sign-off limits are met.
repair_routed_timing -extract_args "-ext_model_file $::platform/rcx_patterns.rules" \
  -setup_margin 5 -hold_margin 2 -skip_design
