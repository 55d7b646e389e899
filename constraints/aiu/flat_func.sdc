# aiu timed flat with the four partitions' netlists, functional mode: the partitions' own exceptions
# under the top's names; ps. Read after func.sdc by scripts/flat_timing.tcl alone. The sign-off
# command times each partition through its Liberty views, which carry these exceptions already,
# and does not read this file.

set period [get_property [get_clocks fclk] period]

# Return lane crossings, as the partition's constraints bound them: FIFO entries read through the
# window, Gray write pointers and the reset handshake, each one fclk period without hold.
for {set channel 0} {$channel < 4} {incr channel} {
  for {set lane 0} {$lane < 8} {incr lane} {
    set lane_clock [get_clocks ch${channel}_rx_lane$lane]
    set_max_delay -ignore_clock_latency $period -from $lane_clock -to [get_clocks fclk]
    set_false_path -hold -from $lane_clock -to [get_clocks fclk]
    set_max_delay -ignore_clock_latency $period -from [get_clocks fclk] -to $lane_clock
    set_false_path -hold -from [get_clocks fclk] -to $lane_clock
  }
}

# The top's constraints end the scan paths at the partitions' scan inputs, which are cell pins to the
# sign-off command; read flat they are hierarchical pins, so the paths are cut through them.
set_false_path -through [get_pins {u_chan*/scan_in* u_port*/scan_in*}]
