# Channel partition aiu_chan: limits from the block specification
kind = "block"
kit = "asap7"
cells = 80000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 4.0 }

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 0.66667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "tx_fwd*"
modes = ["func"]
period_ns = 0.66667

[[timing.clock]]
name = "rx_lane*"
modes = ["func"]
period_ns = 0.66667

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

# request lanes: valid 270 ps before and after the forwarded clock's rising edge
[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [-0.270, 0.270]
against = "pin"

# return lanes: valid 180 ps on either side of the lane clock's edge
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.180, 0.48667]
against = "pin"
