# aiu, scan shift mode (test_mode = 1, scan_en = 1); ps and fF

set period 10000.0

# scan clock
# The clock muxes at the fclk and ring_clk roots, here and in every partition, pass scan_clk in this mode.
create_clock -name scan_clk -period $period [get_ports scan_clk]

# forwarded clocks
# The lane clock gates are open in shift, so each tx_clk carries scan_clk inverted.
for {set channel 0} {$channel < 4} {incr channel} {
  for {set lane 0} {$lane < 8} {incr lane} {
    create_generated_clock -name ch${channel}_tx_shift$lane -source [get_ports scan_clk] -master_clock scan_clk \
      -divide_by 1 -invert [get_ports ch${channel}_tx_clk$lane]
  }
}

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
# Shift mode: every clock root selects scan_clk, every clock gate is open and every scan flop shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the return lane clocks low in shift, since every partition's lane muxes pass scan_clk.
set_case_analysis 0 [get_ports ch*_rx_clk*]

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
set at_scan [at_mean_arrival scan_clk]

# scan chains and every other data port
# In shift mode the chains reach the ports through the launch and capture flops, so every data port
# is timed to scan_clk, with half of its period on each side for setup.
set share [expr {$period / 2}]
set inputs [get_ports {scan_in* req*_valid req*_write req*_addr* req*_mask* req*_tag* req*_wdata* req*_wstrb*
  rsp*_ready ring_in_* ch*_rx_data*}]
set outputs [get_ports {req*_ready rsp*_valid rsp*_tag* rsp*_sector* rsp*_last rsp*_write rsp*_error
  rsp*_rdata* ring_out_* ch*_tx_data*}]
set_input_delay {*}$at_scan -max $share $inputs
set_output_delay {*}$at_scan -max $share $outputs

# Each chain ends in partition 3's scan-output lockup latch, which is open while scan_clk is low, so
# scan_out changes after the falling edge and its half of the period counts from that edge, as at the
# partition's own pins.
set_output_delay {*}$at_scan -clock_fall -max $share [get_ports scan_out*]
set_output_delay {*}$at_scan -clock_fall -min 0 [get_ports scan_out*]

# ports, hold
# Every port keeps its hold check in shift mode, with the tester's changes counted from the mean clock
# arrival at the pins. The lane and response ports pass through port buffers to the partitions, whose
# shift constraints take the same minimum at their pins and count no buffer, so the levels agree.
set_input_delay {*}$at_scan -min 0 $inputs
set_output_delay {*}$at_scan -min 0 $outputs

# asynchronous inputs
# The resets are asynchronous at the pins and enter through reset synchronizers. Each is bounded to
# one fclk period of wire and has no hold check.
set reset_inputs [get_ports {fab_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 666.67 -from $reset_inputs
set_false_path -hold -from $reset_inputs
