# Top level aiu: limits from the block specification
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
# The sixteen join data macros (fakeram7_64x256) stand inside the port partitions, whose own
# limits give each 4 mW; the top counts each partition copy with its own run's power.
macro_mw = { fakeram_256x64 = 4.0 }

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 0.66667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*tx_fwd*"
modes = ["func"]
period_ns = 0.66667
optional = true

[[timing.clock]]
name = "*rx_lane*"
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

# crossbar ports: 270 ps in, 300 ps out
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "rsp*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.300]

# ring: half of the ring clock period on both sides
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0, 50]

# sustained workload: one sector per channel per cycle
[[goal]]
figure = "bench_throughput_gbps"
min = 192.0
