# aiu_chan, functional mode (test_mode = 0, scan_en = 0); ps and fF

set period 666.67
set lanes 8

# fclk
create_clock -name fclk -period $period [get_ports fclk]

# The fclk duty cycle at the pin is 50 +- 1%, so its falling edge may move by 6.7 ps either way.
# The forwarded clocks rise on that edge, so the request-lane window loses it on both sides.
set_clock_latency -source -fall -early -6.7 [get_clocks fclk]
set_clock_latency -source -fall -late 6.7 [get_clocks fclk]

# forwarded clocks
# Each tx_clk is fclk gated and inverted, so its rising edge sits in the middle of the data eye.
for {set lane 0} {$lane < $lanes} {incr lane} {
  create_generated_clock -name tx_fwd$lane -source [get_ports fclk] -master_clock fclk \
    -divide_by 1 -invert [get_ports tx_clk$lane]
}

# return lane clocks
for {set lane 0} {$lane < $lanes} {incr lane} {
  create_clock -name rx_lane$lane -period $period [get_ports rx_clk$lane]
}

# ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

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
# Functional mode: the clock muxes pass fclk, ring_clk and rx_clk, and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set at_fclk [at_mean_arrival fclk]
set at_ring [at_mean_arrival ring_clk]

# top interface
# Both ends are registered. The top gets 400 ps of each cycle for its register, the transport wire and
# the repeaters over the partition's north edge; the partition keeps 267 ps for its own pin to register hop.
set top_share 400
set command_inputs [get_ports {cq0_* cq1_* cr_credit*}]
set return_outputs [get_ports {cq_credit* cr_valid cr_ctx* cr_sector* cr_write cr_error cr_cause* cr_ltag* cr_rdata* chan_idle}]
set_input_delay {*}$at_fclk -max $top_share $command_inputs
set_input_delay {*}$at_fclk -min 0 $command_inputs
set_output_delay {*}$at_fclk -max $top_share $return_outputs
set_output_delay {*}$at_fclk -min 0 $return_outputs

# request lanes
# Data must be valid 270 ps on both sides of its forwarded clock's rising edge at the pins. With the
# clock inverted, setup is checked against the edge half a cycle after launch and hold against the one before.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set_output_delay -clock tx_fwd$lane -max 270 [get_ports tx_data$lane*]
  set_output_delay -clock tx_fwd$lane -min -270 [get_ports tx_data$lane*]
}

# return lanes
# The controller holds each word 180 ps on either side of its lane clock's edge at the pins.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set_input_delay -clock rx_lane$lane -max [expr {$period - 180}] [get_ports rx_data$lane*]
  set_input_delay -clock rx_lane$lane -min 180 [get_ports rx_data$lane*]
}

# ring
set_input_delay {*}$at_ring -max 2500 [get_ports ring_in_*]
set_input_delay {*}$at_ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$at_ring -max 2500 [get_ports ring_out_*]
set_output_delay {*}$at_ring -min 0 [get_ports ring_out_*]

# scan ports
# The chains pass through in functional mode too, so their ports get the top interface's budget.
# Each chain ends in a lockup latch that is open while its clock is low, so scan_out changes after
# the falling edge and its budget counts from that edge.
set_input_delay {*}$at_fclk -max $top_share [get_ports scan_in*]
set_input_delay {*}$at_fclk -min 0 [get_ports scan_in*]
set_output_delay {*}$at_fclk -clock_fall -max $top_share [get_ports scan_out*]
set_output_delay {*}$at_fclk -clock_fall -min 0 [get_ports scan_out*]

# asynchronous and static inputs
# The resets are asynchronous at the pins and enter through reset synchronizers, and chan_id is tied at
# the top. Each is bounded to one fclk period of wire and has no hold check.
set static_inputs [get_ports {fab_rst_n ring_rst_n chan_id[*]}]
set_max_delay -ignore_clock_latency $period -from $static_inputs
set_false_path -hold -from $static_inputs

# crossings
# Return lane to fclk: FIFO entries read through the window, Gray write pointers and the reset
# acknowledge. fclk to return lane: the reset request. Each is bounded to one period, without hold.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set_max_delay -ignore_clock_latency $period -from [get_clocks rx_lane$lane] -to [get_clocks fclk]
  set_false_path -hold -from [get_clocks rx_lane$lane] -to [get_clocks fclk]
  set_max_delay -ignore_clock_latency $period -from [get_clocks fclk] -to [get_clocks rx_lane$lane]
  set_false_path -hold -from [get_clocks fclk] -to [get_clocks rx_lane$lane]
}

# Ring node snapshot handshake, both ways: request, index and acknowledge with its value.
# Each is bounded to one fclk period, without hold.
set_max_delay -ignore_clock_latency $period -from [get_clocks ring_clk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks fclk]
set_max_delay -ignore_clock_latency $period -from [get_clocks fclk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks ring_clk]
