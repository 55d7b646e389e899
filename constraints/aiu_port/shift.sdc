# aiu_port, scan shift mode (test_mode = 1, scan_en = 1); ps and fF

set period 10000.0

# scan clock
# The clock mux at the fclk root passes scan_clk in this mode.
create_clock -name scan_clk -period $period [get_ports scan_clk]

# margins
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The join memories have only a typical view, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# mode
# Shift mode: the clock root selects scan_clk, every clock gate is open and every scan flop shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# Every input comes from a register or repeater of the top, which is a mid-size buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {ret?_* alloc_* lerr_valid lerr_tag* lerr_write
  lerr_sector* record_credit rsp_ready fab_rst_n test_mode scan_en scan_in*}]

# Clock pins are fed by the leaf buffers of the top's trees.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {fclk scan_clk}]

# Outputs see a repeater or port buffer input of the top and its wire.
set_load 10 [get_ports {ret_credit* free_* lerr_credit record_valid record_slot* record_data* beat_count*
  error_count* port_idle rsp_valid rsp_tag* rsp_sector* rsp_last rsp_write rsp_error rsp_rdata* scan_out*}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_scan [at_mean_arrival scan_clk]

# scan chains and every other data port
# In shift mode the chains reach the ports through the launch and capture flops, so every data port
# is timed to scan_clk, with half of its period on each side for setup. The ports keep their hold
# checks, which the flow's shift stage repairs.
set share [expr {$period / 2}]
set top_inputs [get_ports {ret?_* alloc_* lerr_valid lerr_tag* lerr_write lerr_sector* record_credit}]
set top_outputs [get_ports {ret_credit* free_* lerr_credit record_valid record_slot* record_data* beat_count*
  error_count* port_idle}]
set response_outputs [get_ports {rsp_valid rsp_tag* rsp_sector* rsp_last rsp_write rsp_error rsp_rdata*}]
set_input_delay {*}$at_scan -max $share [get_ports {scan_in* rsp_ready}]
set_input_delay {*}$at_scan -max $share $top_inputs
set_output_delay {*}$at_scan -max $share $top_outputs
set_output_delay {*}$at_scan -max $share $response_outputs

# Each chain ends in a lockup latch that is open while scan_clk is low, so scan_out changes after the
# falling edge and its half of the period counts from that edge.
set_output_delay {*}$at_scan -clock_fall -max $share [get_ports scan_out*]
set_output_delay {*}$at_scan -clock_fall -min 0 [get_ports scan_out*]

# top interface, hold
# Hold counts from the same mean arrival on both sides. The inputs come from scan flops of the top (its
# return transport, slot allocator, error queue and record credit registers), whose clock-to-output at
# the fast corner is at least 22 ps, or 20 ps after the 5% early derate and with no wire counted.
set top_launch 20
set_input_delay {*}$at_scan -min $top_launch $top_inputs

# The top's registers that take the outputs need at most 7 ps of hold at the fast corner on its layout,
# so with 3 ps of margin and no wire counted the outputs must hold until 10 ps after the mean arrival.
set top_hold 10
set_output_delay {*}$at_scan -min [expr {-$top_hold}] $top_outputs

# response port and scan ports, hold
# The response port passes through the top's port buffers to its pins, where the top's own shift
# constraints take the tester's changes at the mean arrival, and the buffers are not counted. The scan
# ports keep the same minimum.
set_input_delay {*}$at_scan -min 0 [get_ports {scan_in* rsp_ready}]
set_output_delay {*}$at_scan -min 0 $response_outputs

# asynchronous reset
# fab_rst_n is asynchronous at the pin and enters through a reset synchronizer. It is bounded to one
# fclk period of wire and has no hold check.
set_max_delay -ignore_clock_latency 666.67 -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]
