# Port partition aiu_port: limits from the block specification
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 4.0 }

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 0.66667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
optional = true

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
