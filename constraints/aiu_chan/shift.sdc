# aiu_chan, scan shift mode (test_mode = 1, scan_en = 1); ps and fF

set period 10000.0

# scan clock
# The clock muxes at the fclk, ring_clk and rx_clk roots all pass scan_clk in this mode.
create_clock -name scan_clk -period $period [get_ports scan_clk]

# forwarded clocks
# The lane clock gates are open in shift, so each tx_clk carries scan_clk inverted.
for {set lane 0} {$lane < 8} {incr lane} {
  create_generated_clock -name tx_shift$lane -source [get_ports scan_clk] -master_clock scan_clk \
    -divide_by 1 -invert [get_ports tx_clk$lane]
}

# margins
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have only a typical view, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# mode
# Shift mode: every clock root selects scan_clk, every clock gate is open and every scan flop shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# Every input but the lanes comes from a register or repeater of the top, which is a mid-size buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {fab_rst_n ring_rst_n test_mode scan_en scan_in*
  chan_id[*] cq0_* cq1_* cr_credit* ring_in_*}]

# Clock pins are fed by the leaf buffers of the top's trees.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {fclk ring_clk scan_clk}]

# The return lanes come straight from the controller's drivers through the top's edge.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {rx_clk* rx_data*}]

# Outputs to the top see a repeater input and about 50 um of wire.
set_load 10 [get_ports {cq_credit* cr_valid cr_ctx* cr_sector* cr_write cr_error cr_cause* cr_ltag* cr_rdata*
  chan_idle ring_out_* scan_out*}]

# Lane outputs see the wire to the top's edge and the controller's receiver.
set_load 15 [get_ports {tx_clk* tx_data*}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_scan [at_mean_arrival scan_clk]

# scan chains and every other data port
# In shift mode the chains reach the ports through the launch and capture flops, so every data port
# is timed to scan_clk, with half of its period on each side.
set share [expr {$period / 2}]
set inputs [get_ports {scan_in* cq0_* cq1_* cr_credit* ring_in_* rx_data*}]
set outputs [get_ports {cq_credit* cr_valid cr_ctx* cr_sector* cr_write cr_error cr_cause* cr_ltag* cr_rdata* chan_idle
  ring_out_* tx_data*}]
set_input_delay {*}$at_scan -max $share $inputs
set_input_delay {*}$at_scan -min 0 $inputs
set_output_delay {*}$at_scan -max $share $outputs
set_output_delay {*}$at_scan -min 0 $outputs

# Each chain ends in a lockup latch that is open while scan_clk is low, so scan_out changes after the
# falling edge and its half of the period counts from that edge.
set_output_delay {*}$at_scan -clock_fall -max $share [get_ports scan_out*]
set_output_delay {*}$at_scan -clock_fall -min 0 [get_ports scan_out*]

# functional inputs and outputs
# With scan_en at 1 every scan flop takes SI, so data that enters on a functional input reaches no
# register that captures it. The register files may write it, but scan observes nothing in them, and
# the clock gates are held open by their test enable. Of the outputs only scan_out is compared by the
# tester, and the others toggle with the chains. The hold checks on these ports are false in this
# mode, and repairing them would cost functional setup on the same paths (the request lanes lost
# 68 ps to such buffers). Setup keeps its bound.
set_false_path -hold -from [get_ports {cq0_* cq1_* cr_credit* ring_in_* rx_data*}]
set_false_path -hold -to [get_ports {cq_credit* cr_valid cr_ctx* cr_sector* cr_write cr_error cr_cause* cr_ltag* cr_rdata* chan_idle
  ring_out_* tx_data*}]

# asynchronous and static inputs
# The resets are asynchronous at the pins and enter through reset synchronizers, and chan_id is tied at
# the top. Each is bounded to one fclk period of wire and has no hold check.
set static_inputs [get_ports {fab_rst_n ring_rst_n chan_id[*]}]
set_max_delay -ignore_clock_latency 666.67 -from $static_inputs
set_false_path -hold -from $static_inputs
