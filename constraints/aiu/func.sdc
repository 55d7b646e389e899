# aiu, functional mode (test_mode = 0, scan_en = 0); ps and fF

set period 666.67
set channels 4
set lanes 8

# fclk
create_clock -name fclk -period $period [get_ports fclk]

# The fclk duty cycle at the pin is 50 +- 1%, so its falling edge may move by 6.7 ps either way.
# The forwarded clocks rise on that edge, so the request-lane window loses it on both sides.
set_clock_latency -source -fall -early -6.7 [get_clocks fclk]
set_clock_latency -source -fall -late 6.7 [get_clocks fclk]

# forwarded clocks
# Each tx_clk is fclk gated and inverted inside its partition, so its rising edge sits in the middle
# of the data eye.
for {set channel 0} {$channel < $channels} {incr channel} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    create_generated_clock -name ch${channel}_tx_fwd$lane -source [get_ports fclk] -master_clock fclk \
      -divide_by 1 -invert [get_ports ch${channel}_tx_clk$lane]
  }
}

# return lane clocks
for {set channel 0} {$channel < $channels} {incr channel} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    create_clock -name ch${channel}_rx_lane$lane -period $period [get_ports ch${channel}_rx_clk$lane]
  }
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

# The metadata macro has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# The partitions' timing views are written with the partition's own derates, 5% early and late on
# its cells and nets (10% on its register files), so their min and max arcs hold that OCV already;
# a second 5% on the arcs at this level would count it twice (about 30 ps on each side of the
# request-lane window at the slow corner). Their arcs take no further derate here. Read flat, with
# the partitions' netlists in place of their views, the level has no such cell and this is skipped.
set partition_views [get_lib_cells -quiet {*/aiu_chan */aiu_port}]
if {[llength $partition_views]} {
  set_timing_derate -early -cell_delay 1.0 $partition_views
  set_timing_derate -late -cell_delay 1.0 $partition_views
}

# mode
# Functional mode: the clock muxes pass fclk, ring_clk and rx_clk, and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The crossbar, the ring and the test controller drive the block through mid-size buffers.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {req*_valid req*_write req*_addr* req*_mask*
  req*_tag* req*_wdata* req*_wstrb* rsp*_ready fab_rst_n ring_rst_n ring_in_* test_mode scan_en scan_in*}]

# Clock pins are fed by the leaf buffers of the chip's trees.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {fclk ring_clk scan_clk}]

# The return lanes come straight from the controllers' drivers.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {ch*_rx_clk* ch*_rx_data*}]

# Crossbar, ring and scan outputs see a repeater input and about 50 um of wire.
set_load 10 [get_ports {req*_ready rsp*_valid rsp*_tag* rsp*_sector* rsp*_last rsp*_write rsp*_error
  rsp*_rdata* ring_out_* scan_out*}]

# Request lanes see the wire to the controller's receiver.
set_load 15 [get_ports {ch*_tx_clk* ch*_tx_data*}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_fclk [at_mean_arrival fclk]
set at_ring [at_mean_arrival ring_clk]

# crossbar ports
set crossbar_inputs [get_ports {req*_valid req*_write req*_addr* req*_mask* req*_tag* req*_wdata* req*_wstrb*
  rsp*_ready}]
set crossbar_outputs [get_ports {req*_ready rsp*_valid rsp*_tag* rsp*_sector* rsp*_last rsp*_write rsp*_error
  rsp*_rdata*}]
set_input_delay {*}$at_fclk -max 270 $crossbar_inputs
set_input_delay {*}$at_fclk -min 0 $crossbar_inputs
set_output_delay {*}$at_fclk -max 300 $crossbar_outputs
set_output_delay {*}$at_fclk -min 0 $crossbar_outputs

# request lanes
# Data must be valid 270 ps on both sides of its forwarded clock's rising edge at the pins. With the
# clock inverted, setup is checked against the edge half a cycle after launch and hold against the one before.
for {set channel 0} {$channel < $channels} {incr channel} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set data [get_ports ch${channel}_tx_data$lane*]
    set_output_delay -clock ch${channel}_tx_fwd$lane -max 270 $data
    set_output_delay -clock ch${channel}_tx_fwd$lane -min -270 $data
  }
}

# return lanes
# The controller holds each word 180 ps on either side of its lane clock's edge at the pins.
for {set channel 0} {$channel < $channels} {incr channel} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set data [get_ports ch${channel}_rx_data$lane*]
    set_input_delay -clock ch${channel}_rx_lane$lane -max [expr {$period - 180}] $data
    set_input_delay -clock ch${channel}_rx_lane$lane -min 180 $data
  }
}

# ring
set_input_delay {*}$at_ring -max 2500 [get_ports ring_in_*]
set_input_delay {*}$at_ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$at_ring -max 2500 [get_ports ring_out_*]
set_output_delay {*}$at_ring -min 0 [get_ports ring_out_*]

# scan ports
# The ports keep the crossbar's budgets, as every port does.
set_input_delay {*}$at_fclk -max 270 [get_ports scan_in*]
set_input_delay {*}$at_fclk -min 0 [get_ports scan_in*]
set_output_delay {*}$at_fclk -max 300 [get_ports scan_out*]
set_output_delay {*}$at_fclk -min 0 [get_ports scan_out*]

# scan paths
# With scan_en at 0 every scan flop takes its D input, so in this mode the chains carry nothing. The
# partitions' scan inputs and the last partition's scan outputs are reached only through the chains,
# whose paths are false here and timed in shift mode. The equivalence check, run with scan_en held at 0
# and scan_out left out, proves that no functional output depends on them.
set_false_path -to [get_pins {u_chan*/scan_in* u_port*/scan_in*}]
set_false_path -to [get_ports scan_out*]

# asynchronous inputs
# The resets are asynchronous at the pins and enter through reset synchronizers. Each is bounded to
# one fclk period of wire and has no hold check.
set reset_inputs [get_ports {fab_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# crossings
# Configuration commit and snapshot handshakes, both ways: request with the shadow values or the
# index, and acknowledge with the result or the value. Each is bounded to one fclk period, without hold.
set_max_delay -ignore_clock_latency $period -from [get_clocks ring_clk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks fclk]
set_max_delay -ignore_clock_latency $period -from [get_clocks fclk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks ring_clk]
