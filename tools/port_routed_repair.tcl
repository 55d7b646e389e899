# Routed repair for flow/aiu_port/eco.tcl and eco_shift.tcl: laypnr's rounds of repair, incremental
# routing and extraction, each round kept only if it gains, to the setup and hold margins that the
# calling script sets. Unlike the top's, it keeps the repair_design pass, since the routed partition
# breaks the cells' slew limit on a few long nets.
repair_routed_timing -extract_args "-ext_model_file $::platform/rcx_patterns.rules" \
  -setup_margin $setup_margin -hold_margin $hold_margin
