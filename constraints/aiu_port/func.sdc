# aiu_port, functional mode (test_mode = 0, scan_en = 0); ps and fF

set period 666.67

# fclk
# The partition's clock mux passes fclk in this mode, and scan_clk only in shift.
create_clock -name fclk -period $period [get_ports fclk]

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
# Functional mode: the clock mux passes fclk, and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set at_fclk [at_mean_arrival fclk]

# top interface
# Both ends are registered. The top gets 400 ps of each cycle for its register, the transport wire and
# the repeaters; the partition keeps 267 ps for its own pin to register or register to pin hop.
set top_share 400
set top_inputs [get_ports {ret?_* alloc_* lerr_valid lerr_tag* lerr_write lerr_sector* record_credit}]
set top_outputs [get_ports {ret_credit* free_* lerr_credit record_valid record_slot* record_data* beat_count*
  error_count* port_idle}]
set_input_delay {*}$at_fclk -max $top_share $top_inputs
set_input_delay {*}$at_fclk -min 0 $top_inputs
set_output_delay {*}$at_fclk -max $top_share $top_outputs
set_output_delay {*}$at_fclk -min 0 $top_outputs

# crossbar response port
# The crossbar's budgets at the top's pins are 270 ps in and 300 ps out. The top's port buffers and
# about 20 um of wire take 40 ps of each, since the partition sits right under its port's pins.
set_input_delay {*}$at_fclk -max 310 [get_ports rsp_ready]
set_input_delay {*}$at_fclk -min 0 [get_ports rsp_ready]
set rsp_outputs [get_ports {rsp_valid rsp_tag* rsp_sector* rsp_last rsp_write rsp_error rsp_rdata*}]
set_output_delay {*}$at_fclk -max 340 $rsp_outputs
set_output_delay {*}$at_fclk -min 0 $rsp_outputs

# scan ports
# The chains pass through in functional mode too, so their ports get the top interface's budget.
# Each chain ends in a lockup latch that is open while its clock is low, so scan_out changes after
# the falling edge and its budget counts from that edge.
set_input_delay {*}$at_fclk -max $top_share [get_ports scan_in*]
set_input_delay {*}$at_fclk -min 0 [get_ports scan_in*]
set_output_delay {*}$at_fclk -clock_fall -max $top_share [get_ports scan_out*]
set_output_delay {*}$at_fclk -clock_fall -min 0 [get_ports scan_out*]

# asynchronous reset
# fab_rst_n is asynchronous at the pin and enters through a reset synchronizer. It is bounded to one
# fclk period of wire and has no hold check.
set_max_delay -ignore_clock_latency $period -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]
