include = "signoff/aiu.limits.toml"
design = "designs/aiu.json"

[files]
synth = "build/aiu/1_synth/aiu.v"
def = "build/aiu/5_place.def"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "aiu_chan"
lef = "build/aiu_chan/aiu_chan.lef"
lib = { slow = "build/aiu_chan/aiu_chan_slow.lib", typical = "build/aiu_chan/aiu_chan_typical.lib", fast = "build/aiu_chan/aiu_chan_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/aiu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aiu/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location"

# Budgets at the top's own pins beyond the locked crossbar and ring ones.
# The lanes' windows are the specification's at the partition pins; at the top
# they pass straight through, so the same windows are written here.
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "ch*_tx_data*"
modes = ["func"]
output_ns = [-0.270, 0.270]

[[timing.port]]
name = "ch*_rx_data*"
modes = ["func"]
input_ns = [0.180, 0.48667]

[[timing.port]]
name = "ch*_rx_*"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "ch*_tx_*"
load_ff = 15

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
