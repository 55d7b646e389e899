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
# is timed to scan_clk, with half of its period on each side for setup.
set share [expr {$period / 2}]
set top_inputs [get_ports {cq0_* cq1_* cr_credit* ring_in_*}]
set top_outputs [get_ports {cq_credit* cr_valid cr_ctx* cr_sector* cr_write cr_error cr_cause* cr_ltag* cr_rdata* chan_idle
  ring_out_*}]
set_input_delay {*}$at_scan -max $share [get_ports {scan_in* rx_data*}]
set_input_delay {*}$at_scan -max $share $top_inputs
set_output_delay {*}$at_scan -max $share [get_ports tx_data*]
set_output_delay {*}$at_scan -max $share $top_outputs

# Each chain ends in a lockup latch that is open while scan_clk is low, so scan_out changes after the
# falling edge and its half of the period counts from that edge.
set_output_delay {*}$at_scan -clock_fall -max $share [get_ports scan_out*]
set_output_delay {*}$at_scan -clock_fall -min 0 [get_ports scan_out*]

# top interface, hold
# These ports keep their hold checks in shift mode, with the top's side counted from the same mean
# arrival. The inputs come from scan flops of the top (its transport and credit registers, its ring
# node or the ring registers of the partition before), whose clock-to-output at the fast corner is at
# least 22 ps, or 20 ps after the 5% early derate and with no wire counted.
set top_launch 20
set_input_delay {*}$at_scan -min $top_launch $top_inputs

# The top's registers that take the outputs need at most 7 ps of hold at the fast corner on its layout,
# so with 3 ps of margin and no wire counted the outputs must hold until 10 ps after the mean arrival.
set top_hold 10
set_output_delay {*}$at_scan -min [expr {-$top_hold}] $top_outputs

# lanes and scan ports, hold
# The lanes pass through the top's port buffers to its pins, where the top's own shift constraints
# take the tester's changes at the mean arrival, and the buffers are not counted. The scan ports keep
# the same minimum.
set_input_delay {*}$at_scan -min 0 [get_ports {scan_in* rx_data*}]
set_output_delay {*}$at_scan -min 0 [get_ports tx_data*]

# asynchronous and static inputs
# The resets are asynchronous at the pins and enter through reset synchronizers, and chan_id is tied at
# the top. Each is bounded to one fclk period of wire and has no hold check.
set static_inputs [get_ports {fab_rst_n ring_rst_n chan_id[*]}]
set_max_delay -ignore_clock_latency 666.67 -from $static_inputs
set_false_path -hold -from $static_inputs
