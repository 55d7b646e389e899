include = "signoff/aiu.limits.toml"
design = "designs/aiu.json"

# The top's timing audit asks the timer for the paths between every two of its 66 clocks, at about half
# a second a pair on the placed top, which takes about 85 minutes in functional mode; the gate-level bench
# runs up to about 25 minutes each on the routed netlist. Six times every time-out covers both.
patience = 6

[files]
synth = "build/aiu/1_synth/aiu.v"
def = "build/aiu/8_final.def"
gds = "build/aiu/8_final.gds"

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
gds = "build/aiu_chan/8_final.gds"
lib = { slow = "build/aiu_chan/aiu_chan_slow.lib", typical = "build/aiu_chan/aiu_chan_typical.lib", fast = "build/aiu_chan/aiu_chan_fast.lib" }
# the partition's whole run, as 'make signoff' writes it
report = "build/so/chan_full/report.json"

[[macro]]
name = "aiu_port"
lef = "build/aiu_port/aiu_port.lef"
gds = "build/aiu_port/8_final.gds"
lib = { slow = "build/aiu_port/aiu_port_slow.lib", typical = "build/aiu_port/aiu_port_typical.lib", fast = "build/aiu_port/aiu_port_fast.lib" }
# the partition's whole run, as 'make signoff' writes it
report = "build/so/port_full/report.json"

[[mode]]
name = "func"
sdc = ["constraints/aiu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aiu/shift.sdc"]

# Scan adds a negative-level lockup latch wherever a chain passes from one clock
# tree to another, and before each chain enters partition 0.
[[allow]]
what = "latch"
names = ["scan*_lockup*"]
reason = "scan lockup latches, transparent only while the clock of the flop before them is low"

[[inserted]]
hold = { scan_en = 0, "u_chan0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location; the layout threads the top's chains through the top's own flops and lockup latches into partition 0's scan inputs, which the RTL joins straight to the scan_in ports, so those eight pins are held at 0 for the comparison, as they are unread inside the partition while scan_en is 0"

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

# The supply enters at bumps on M9, on a 40 um grid for each rail that covers the
# die, the VSS grid offset from the VDD grid by about half a pitch. Each bump's
# 16 um pad feeds the strap of its rail under it, modelled as nine points 2 um
# apart along the strap.
[power]
# bump feed points, written by scripts/bump_sources.py
sources.VDD = [
  ["M9", 8.76, 12.0], ["M9", 8.76, 14.0], ["M9", 8.76, 16.0], ["M9", 8.76, 18.0], ["M9", 8.76, 20.0],
  ["M9", 8.76, 22.0], ["M9", 8.76, 24.0], ["M9", 8.76, 26.0], ["M9", 8.76, 28.0], ["M9", 8.76, 52.0],
  ["M9", 8.76, 54.0], ["M9", 8.76, 56.0], ["M9", 8.76, 58.0], ["M9", 8.76, 60.0], ["M9", 8.76, 62.0],
  ["M9", 8.76, 64.0], ["M9", 8.76, 66.0], ["M9", 8.76, 68.0], ["M9", 8.76, 92.0], ["M9", 8.76, 94.0],
  ["M9", 8.76, 96.0], ["M9", 8.76, 98.0], ["M9", 8.76, 100.0], ["M9", 8.76, 102.0], ["M9", 8.76, 104.0],
  ["M9", 8.76, 106.0], ["M9", 8.76, 108.0], ["M9", 8.76, 132.0], ["M9", 8.76, 134.0], ["M9", 8.76, 136.0],
  ["M9", 8.76, 138.0], ["M9", 8.76, 140.0], ["M9", 8.76, 142.0], ["M9", 8.76, 144.0], ["M9", 8.76, 146.0],
  ["M9", 8.76, 148.0], ["M9", 8.76, 172.0], ["M9", 8.76, 174.0], ["M9", 8.76, 176.0], ["M9", 8.76, 178.0],
  ["M9", 8.76, 180.0], ["M9", 8.76, 182.0], ["M9", 8.76, 184.0], ["M9", 8.76, 186.0], ["M9", 8.76, 188.0],
  ["M9", 8.76, 212.0], ["M9", 8.76, 214.0], ["M9", 8.76, 216.0], ["M9", 8.76, 218.0], ["M9", 8.76, 220.0],
  ["M9", 8.76, 222.0], ["M9", 8.76, 224.0], ["M9", 8.76, 226.0], ["M9", 8.76, 228.0], ["M9", 8.76, 252.0],
  ["M9", 8.76, 254.0], ["M9", 8.76, 256.0], ["M9", 8.76, 258.0], ["M9", 8.76, 260.0], ["M9", 8.76, 262.0],
  ["M9", 8.76, 264.0], ["M9", 8.76, 266.0], ["M9", 8.76, 268.0], ["M9", 8.76, 292.0], ["M9", 8.76, 294.0],
  ["M9", 8.76, 296.0], ["M9", 8.76, 298.0], ["M9", 8.76, 300.0], ["M9", 8.76, 302.0], ["M9", 8.76, 304.0],
  ["M9", 8.76, 306.0], ["M9", 8.76, 308.0], ["M9", 8.76, 332.0], ["M9", 8.76, 334.0], ["M9", 8.76, 336.0],
  ["M9", 8.76, 338.0], ["M9", 8.76, 340.0], ["M9", 8.76, 342.0], ["M9", 8.76, 344.0], ["M9", 8.76, 346.0],
  ["M9", 8.76, 348.0], ["M9", 8.76, 372.0], ["M9", 8.76, 374.0], ["M9", 8.76, 376.0], ["M9", 8.76, 378.0],
  ["M9", 8.76, 380.0], ["M9", 8.76, 382.0], ["M9", 8.76, 384.0], ["M9", 8.76, 386.0], ["M9", 8.76, 388.0],
  ["M9", 8.76, 412.0], ["M9", 8.76, 414.0], ["M9", 8.76, 416.0], ["M9", 8.76, 418.0], ["M9", 8.76, 420.0],
  ["M9", 8.76, 422.0], ["M9", 8.76, 424.0], ["M9", 8.76, 426.0], ["M9", 8.76, 428.0], ["M9", 8.76, 452.0],
  ["M9", 8.76, 454.0], ["M9", 8.76, 456.0], ["M9", 8.76, 458.0], ["M9", 8.76, 460.0], ["M9", 8.76, 462.0],
  ["M9", 8.76, 464.0], ["M9", 8.76, 466.0], ["M9", 8.76, 468.0], ["M9", 48.76, 12.0], ["M9", 48.76, 14.0],
  ["M9", 48.76, 16.0], ["M9", 48.76, 18.0], ["M9", 48.76, 20.0], ["M9", 48.76, 22.0], ["M9", 48.76, 24.0],
  ["M9", 48.76, 26.0], ["M9", 48.76, 28.0], ["M9", 48.76, 52.0], ["M9", 48.76, 54.0], ["M9", 48.76, 56.0],
  ["M9", 48.76, 58.0], ["M9", 48.76, 60.0], ["M9", 48.76, 62.0], ["M9", 48.76, 64.0], ["M9", 48.76, 66.0],
  ["M9", 48.76, 68.0], ["M9", 48.76, 92.0], ["M9", 48.76, 94.0], ["M9", 48.76, 96.0], ["M9", 48.76, 98.0],
  ["M9", 48.76, 100.0], ["M9", 48.76, 102.0], ["M9", 48.76, 104.0], ["M9", 48.76, 106.0], ["M9", 48.76, 108.0],
  ["M9", 48.76, 132.0], ["M9", 48.76, 134.0], ["M9", 48.76, 136.0], ["M9", 48.76, 138.0], ["M9", 48.76, 140.0],
  ["M9", 48.76, 142.0], ["M9", 48.76, 144.0], ["M9", 48.76, 146.0], ["M9", 48.76, 148.0], ["M9", 48.76, 172.0],
  ["M9", 48.76, 174.0], ["M9", 48.76, 176.0], ["M9", 48.76, 178.0], ["M9", 48.76, 180.0], ["M9", 48.76, 182.0],
  ["M9", 48.76, 184.0], ["M9", 48.76, 186.0], ["M9", 48.76, 188.0], ["M9", 48.76, 212.0], ["M9", 48.76, 214.0],
  ["M9", 48.76, 216.0], ["M9", 48.76, 218.0], ["M9", 48.76, 220.0], ["M9", 48.76, 222.0], ["M9", 48.76, 224.0],
  ["M9", 48.76, 226.0], ["M9", 48.76, 228.0], ["M9", 48.76, 252.0], ["M9", 48.76, 254.0], ["M9", 48.76, 256.0],
  ["M9", 48.76, 258.0], ["M9", 48.76, 260.0], ["M9", 48.76, 262.0], ["M9", 48.76, 264.0], ["M9", 48.76, 266.0],
  ["M9", 48.76, 268.0], ["M9", 48.76, 292.0], ["M9", 48.76, 294.0], ["M9", 48.76, 296.0], ["M9", 48.76, 298.0],
  ["M9", 48.76, 300.0], ["M9", 48.76, 302.0], ["M9", 48.76, 304.0], ["M9", 48.76, 306.0], ["M9", 48.76, 308.0],
  ["M9", 48.76, 332.0], ["M9", 48.76, 334.0], ["M9", 48.76, 336.0], ["M9", 48.76, 338.0], ["M9", 48.76, 340.0],
  ["M9", 48.76, 342.0], ["M9", 48.76, 344.0], ["M9", 48.76, 346.0], ["M9", 48.76, 348.0], ["M9", 48.76, 372.0],
  ["M9", 48.76, 374.0], ["M9", 48.76, 376.0], ["M9", 48.76, 378.0], ["M9", 48.76, 380.0], ["M9", 48.76, 382.0],
  ["M9", 48.76, 384.0], ["M9", 48.76, 386.0], ["M9", 48.76, 388.0], ["M9", 48.76, 412.0], ["M9", 48.76, 414.0],
  ["M9", 48.76, 416.0], ["M9", 48.76, 418.0], ["M9", 48.76, 420.0], ["M9", 48.76, 422.0], ["M9", 48.76, 424.0],
  ["M9", 48.76, 426.0], ["M9", 48.76, 428.0], ["M9", 48.76, 452.0], ["M9", 48.76, 454.0], ["M9", 48.76, 456.0],
  ["M9", 48.76, 458.0], ["M9", 48.76, 460.0], ["M9", 48.76, 462.0], ["M9", 48.76, 464.0], ["M9", 48.76, 466.0],
  ["M9", 48.76, 468.0], ["M9", 88.76, 12.0], ["M9", 88.76, 14.0], ["M9", 88.76, 16.0], ["M9", 88.76, 18.0],
  ["M9", 88.76, 20.0], ["M9", 88.76, 22.0], ["M9", 88.76, 24.0], ["M9", 88.76, 26.0], ["M9", 88.76, 28.0],
  ["M9", 88.76, 52.0], ["M9", 88.76, 54.0], ["M9", 88.76, 56.0], ["M9", 88.76, 58.0], ["M9", 88.76, 60.0],
  ["M9", 88.76, 62.0], ["M9", 88.76, 64.0], ["M9", 88.76, 66.0], ["M9", 88.76, 68.0], ["M9", 88.76, 92.0],
  ["M9", 88.76, 94.0], ["M9", 88.76, 96.0], ["M9", 88.76, 98.0], ["M9", 88.76, 100.0], ["M9", 88.76, 102.0],
  ["M9", 88.76, 104.0], ["M9", 88.76, 106.0], ["M9", 88.76, 108.0], ["M9", 88.76, 132.0], ["M9", 88.76, 134.0],
  ["M9", 88.76, 136.0], ["M9", 88.76, 138.0], ["M9", 88.76, 140.0], ["M9", 88.76, 142.0], ["M9", 88.76, 144.0],
  ["M9", 88.76, 146.0], ["M9", 88.76, 148.0], ["M9", 88.76, 172.0], ["M9", 88.76, 174.0], ["M9", 88.76, 176.0],
  ["M9", 88.76, 178.0], ["M9", 88.76, 180.0], ["M9", 88.76, 182.0], ["M9", 88.76, 184.0], ["M9", 88.76, 186.0],
  ["M9", 88.76, 188.0], ["M9", 88.76, 212.0], ["M9", 88.76, 214.0], ["M9", 88.76, 216.0], ["M9", 88.76, 218.0],
  ["M9", 88.76, 220.0], ["M9", 88.76, 222.0], ["M9", 88.76, 224.0], ["M9", 88.76, 226.0], ["M9", 88.76, 228.0],
  ["M9", 88.76, 252.0], ["M9", 88.76, 254.0], ["M9", 88.76, 256.0], ["M9", 88.76, 258.0], ["M9", 88.76, 260.0],
  ["M9", 88.76, 262.0], ["M9", 88.76, 264.0], ["M9", 88.76, 266.0], ["M9", 88.76, 268.0], ["M9", 88.76, 292.0],
  ["M9", 88.76, 294.0], ["M9", 88.76, 296.0], ["M9", 88.76, 298.0], ["M9", 88.76, 300.0], ["M9", 88.76, 302.0],
  ["M9", 88.76, 304.0], ["M9", 88.76, 306.0], ["M9", 88.76, 308.0], ["M9", 88.76, 332.0], ["M9", 88.76, 334.0],
  ["M9", 88.76, 336.0], ["M9", 88.76, 338.0], ["M9", 88.76, 340.0], ["M9", 88.76, 342.0], ["M9", 88.76, 344.0],
  ["M9", 88.76, 346.0], ["M9", 88.76, 348.0], ["M9", 88.76, 372.0], ["M9", 88.76, 374.0], ["M9", 88.76, 376.0],
  ["M9", 88.76, 378.0], ["M9", 88.76, 380.0], ["M9", 88.76, 382.0], ["M9", 88.76, 384.0], ["M9", 88.76, 386.0],
  ["M9", 88.76, 388.0], ["M9", 88.76, 412.0], ["M9", 88.76, 414.0], ["M9", 88.76, 416.0], ["M9", 88.76, 418.0],
  ["M9", 88.76, 420.0], ["M9", 88.76, 422.0], ["M9", 88.76, 424.0], ["M9", 88.76, 426.0], ["M9", 88.76, 428.0],
  ["M9", 88.76, 452.0], ["M9", 88.76, 454.0], ["M9", 88.76, 456.0], ["M9", 88.76, 458.0], ["M9", 88.76, 460.0],
  ["M9", 88.76, 462.0], ["M9", 88.76, 464.0], ["M9", 88.76, 466.0], ["M9", 88.76, 468.0], ["M9", 128.76, 12.0],
  ["M9", 128.76, 14.0], ["M9", 128.76, 16.0], ["M9", 128.76, 18.0], ["M9", 128.76, 20.0], ["M9", 128.76, 22.0],
  ["M9", 128.76, 24.0], ["M9", 128.76, 26.0], ["M9", 128.76, 28.0], ["M9", 128.76, 52.0], ["M9", 128.76, 54.0],
  ["M9", 128.76, 56.0], ["M9", 128.76, 58.0], ["M9", 128.76, 60.0], ["M9", 128.76, 62.0], ["M9", 128.76, 64.0],
  ["M9", 128.76, 66.0], ["M9", 128.76, 68.0], ["M9", 128.76, 92.0], ["M9", 128.76, 94.0], ["M9", 128.76, 96.0],
  ["M9", 128.76, 98.0], ["M9", 128.76, 100.0], ["M9", 128.76, 102.0], ["M9", 128.76, 104.0], ["M9", 128.76, 106.0],
  ["M9", 128.76, 108.0], ["M9", 128.76, 132.0], ["M9", 128.76, 134.0], ["M9", 128.76, 136.0], ["M9", 128.76, 138.0],
  ["M9", 128.76, 140.0], ["M9", 128.76, 142.0], ["M9", 128.76, 144.0], ["M9", 128.76, 146.0], ["M9", 128.76, 148.0],
  ["M9", 128.76, 172.0], ["M9", 128.76, 174.0], ["M9", 128.76, 176.0], ["M9", 128.76, 178.0], ["M9", 128.76, 180.0],
  ["M9", 128.76, 182.0], ["M9", 128.76, 184.0], ["M9", 128.76, 186.0], ["M9", 128.76, 188.0], ["M9", 128.76, 212.0],
  ["M9", 128.76, 214.0], ["M9", 128.76, 216.0], ["M9", 128.76, 218.0], ["M9", 128.76, 220.0], ["M9", 128.76, 222.0],
  ["M9", 128.76, 224.0], ["M9", 128.76, 226.0], ["M9", 128.76, 228.0], ["M9", 128.76, 252.0], ["M9", 128.76, 254.0],
  ["M9", 128.76, 256.0], ["M9", 128.76, 258.0], ["M9", 128.76, 260.0], ["M9", 128.76, 262.0], ["M9", 128.76, 264.0],
  ["M9", 128.76, 266.0], ["M9", 128.76, 268.0], ["M9", 128.76, 292.0], ["M9", 128.76, 294.0], ["M9", 128.76, 296.0],
  ["M9", 128.76, 298.0], ["M9", 128.76, 300.0], ["M9", 128.76, 302.0], ["M9", 128.76, 304.0], ["M9", 128.76, 306.0],
  ["M9", 128.76, 308.0], ["M9", 128.76, 332.0], ["M9", 128.76, 334.0], ["M9", 128.76, 336.0], ["M9", 128.76, 338.0],
  ["M9", 128.76, 340.0], ["M9", 128.76, 342.0], ["M9", 128.76, 344.0], ["M9", 128.76, 346.0], ["M9", 128.76, 348.0],
  ["M9", 128.76, 372.0], ["M9", 128.76, 374.0], ["M9", 128.76, 376.0], ["M9", 128.76, 378.0], ["M9", 128.76, 380.0],
  ["M9", 128.76, 382.0], ["M9", 128.76, 384.0], ["M9", 128.76, 386.0], ["M9", 128.76, 388.0], ["M9", 128.76, 412.0],
  ["M9", 128.76, 414.0], ["M9", 128.76, 416.0], ["M9", 128.76, 418.0], ["M9", 128.76, 420.0], ["M9", 128.76, 422.0],
  ["M9", 128.76, 424.0], ["M9", 128.76, 426.0], ["M9", 128.76, 428.0], ["M9", 128.76, 452.0], ["M9", 128.76, 454.0],
  ["M9", 128.76, 456.0], ["M9", 128.76, 458.0], ["M9", 128.76, 460.0], ["M9", 128.76, 462.0], ["M9", 128.76, 464.0],
  ["M9", 128.76, 466.0], ["M9", 128.76, 468.0], ["M9", 168.76, 12.0], ["M9", 168.76, 14.0], ["M9", 168.76, 16.0],
  ["M9", 168.76, 18.0], ["M9", 168.76, 20.0], ["M9", 168.76, 22.0], ["M9", 168.76, 24.0], ["M9", 168.76, 26.0],
  ["M9", 168.76, 28.0], ["M9", 168.76, 52.0], ["M9", 168.76, 54.0], ["M9", 168.76, 56.0], ["M9", 168.76, 58.0],
  ["M9", 168.76, 60.0], ["M9", 168.76, 62.0], ["M9", 168.76, 64.0], ["M9", 168.76, 66.0], ["M9", 168.76, 68.0],
  ["M9", 168.76, 92.0], ["M9", 168.76, 94.0], ["M9", 168.76, 96.0], ["M9", 168.76, 98.0], ["M9", 168.76, 100.0],
  ["M9", 168.76, 102.0], ["M9", 168.76, 104.0], ["M9", 168.76, 106.0], ["M9", 168.76, 108.0], ["M9", 168.76, 132.0],
  ["M9", 168.76, 134.0], ["M9", 168.76, 136.0], ["M9", 168.76, 138.0], ["M9", 168.76, 140.0], ["M9", 168.76, 142.0],
  ["M9", 168.76, 144.0], ["M9", 168.76, 146.0], ["M9", 168.76, 148.0], ["M9", 168.76, 172.0], ["M9", 168.76, 174.0],
  ["M9", 168.76, 176.0], ["M9", 168.76, 178.0], ["M9", 168.76, 180.0], ["M9", 168.76, 182.0], ["M9", 168.76, 184.0],
  ["M9", 168.76, 186.0], ["M9", 168.76, 188.0], ["M9", 168.76, 212.0], ["M9", 168.76, 214.0], ["M9", 168.76, 216.0],
  ["M9", 168.76, 218.0], ["M9", 168.76, 220.0], ["M9", 168.76, 222.0], ["M9", 168.76, 224.0], ["M9", 168.76, 226.0],
  ["M9", 168.76, 228.0], ["M9", 168.76, 252.0], ["M9", 168.76, 254.0], ["M9", 168.76, 256.0], ["M9", 168.76, 258.0],
  ["M9", 168.76, 260.0], ["M9", 168.76, 262.0], ["M9", 168.76, 264.0], ["M9", 168.76, 266.0], ["M9", 168.76, 268.0],
  ["M9", 168.76, 292.0], ["M9", 168.76, 294.0], ["M9", 168.76, 296.0], ["M9", 168.76, 298.0], ["M9", 168.76, 300.0],
  ["M9", 168.76, 302.0], ["M9", 168.76, 304.0], ["M9", 168.76, 306.0], ["M9", 168.76, 308.0], ["M9", 168.76, 332.0],
  ["M9", 168.76, 334.0], ["M9", 168.76, 336.0], ["M9", 168.76, 338.0], ["M9", 168.76, 340.0], ["M9", 168.76, 342.0],
  ["M9", 168.76, 344.0], ["M9", 168.76, 346.0], ["M9", 168.76, 348.0], ["M9", 168.76, 372.0], ["M9", 168.76, 374.0],
  ["M9", 168.76, 376.0], ["M9", 168.76, 378.0], ["M9", 168.76, 380.0], ["M9", 168.76, 382.0], ["M9", 168.76, 384.0],
  ["M9", 168.76, 386.0], ["M9", 168.76, 388.0], ["M9", 168.76, 412.0], ["M9", 168.76, 414.0], ["M9", 168.76, 416.0],
  ["M9", 168.76, 418.0], ["M9", 168.76, 420.0], ["M9", 168.76, 422.0], ["M9", 168.76, 424.0], ["M9", 168.76, 426.0],
  ["M9", 168.76, 428.0], ["M9", 168.76, 452.0], ["M9", 168.76, 454.0], ["M9", 168.76, 456.0], ["M9", 168.76, 458.0],
  ["M9", 168.76, 460.0], ["M9", 168.76, 462.0], ["M9", 168.76, 464.0], ["M9", 168.76, 466.0], ["M9", 168.76, 468.0],
  ["M9", 208.76, 12.0], ["M9", 208.76, 14.0], ["M9", 208.76, 16.0], ["M9", 208.76, 18.0], ["M9", 208.76, 20.0],
  ["M9", 208.76, 22.0], ["M9", 208.76, 24.0], ["M9", 208.76, 26.0], ["M9", 208.76, 28.0], ["M9", 208.76, 52.0],
  ["M9", 208.76, 54.0], ["M9", 208.76, 56.0], ["M9", 208.76, 58.0], ["M9", 208.76, 60.0], ["M9", 208.76, 62.0],
  ["M9", 208.76, 64.0], ["M9", 208.76, 66.0], ["M9", 208.76, 68.0], ["M9", 208.76, 92.0], ["M9", 208.76, 94.0],
  ["M9", 208.76, 96.0], ["M9", 208.76, 98.0], ["M9", 208.76, 100.0], ["M9", 208.76, 102.0], ["M9", 208.76, 104.0],
  ["M9", 208.76, 106.0], ["M9", 208.76, 108.0], ["M9", 208.76, 132.0], ["M9", 208.76, 134.0], ["M9", 208.76, 136.0],
  ["M9", 208.76, 138.0], ["M9", 208.76, 140.0], ["M9", 208.76, 142.0], ["M9", 208.76, 144.0], ["M9", 208.76, 146.0],
  ["M9", 208.76, 148.0], ["M9", 208.76, 172.0], ["M9", 208.76, 174.0], ["M9", 208.76, 176.0], ["M9", 208.76, 178.0],
  ["M9", 208.76, 180.0], ["M9", 208.76, 182.0], ["M9", 208.76, 184.0], ["M9", 208.76, 186.0], ["M9", 208.76, 188.0],
  ["M9", 208.76, 212.0], ["M9", 208.76, 214.0], ["M9", 208.76, 216.0], ["M9", 208.76, 218.0], ["M9", 208.76, 220.0],
  ["M9", 208.76, 222.0], ["M9", 208.76, 224.0], ["M9", 208.76, 226.0], ["M9", 208.76, 228.0], ["M9", 208.76, 252.0],
  ["M9", 208.76, 254.0], ["M9", 208.76, 256.0], ["M9", 208.76, 258.0], ["M9", 208.76, 260.0], ["M9", 208.76, 262.0],
  ["M9", 208.76, 264.0], ["M9", 208.76, 266.0], ["M9", 208.76, 268.0], ["M9", 208.76, 292.0], ["M9", 208.76, 294.0],
  ["M9", 208.76, 296.0], ["M9", 208.76, 298.0], ["M9", 208.76, 300.0], ["M9", 208.76, 302.0], ["M9", 208.76, 304.0],
  ["M9", 208.76, 306.0], ["M9", 208.76, 308.0], ["M9", 208.76, 332.0], ["M9", 208.76, 334.0], ["M9", 208.76, 336.0],
  ["M9", 208.76, 338.0], ["M9", 208.76, 340.0], ["M9", 208.76, 342.0], ["M9", 208.76, 344.0], ["M9", 208.76, 346.0],
  ["M9", 208.76, 348.0], ["M9", 208.76, 372.0], ["M9", 208.76, 374.0], ["M9", 208.76, 376.0], ["M9", 208.76, 378.0],
  ["M9", 208.76, 380.0], ["M9", 208.76, 382.0], ["M9", 208.76, 384.0], ["M9", 208.76, 386.0], ["M9", 208.76, 388.0],
  ["M9", 208.76, 412.0], ["M9", 208.76, 414.0], ["M9", 208.76, 416.0], ["M9", 208.76, 418.0], ["M9", 208.76, 420.0],
  ["M9", 208.76, 422.0], ["M9", 208.76, 424.0], ["M9", 208.76, 426.0], ["M9", 208.76, 428.0], ["M9", 208.76, 452.0],
  ["M9", 208.76, 454.0], ["M9", 208.76, 456.0], ["M9", 208.76, 458.0], ["M9", 208.76, 460.0], ["M9", 208.76, 462.0],
  ["M9", 208.76, 464.0], ["M9", 208.76, 466.0], ["M9", 208.76, 468.0], ["M9", 248.76, 12.0], ["M9", 248.76, 14.0],
  ["M9", 248.76, 16.0], ["M9", 248.76, 18.0], ["M9", 248.76, 20.0], ["M9", 248.76, 22.0], ["M9", 248.76, 24.0],
  ["M9", 248.76, 26.0], ["M9", 248.76, 28.0], ["M9", 248.76, 52.0], ["M9", 248.76, 54.0], ["M9", 248.76, 56.0],
  ["M9", 248.76, 58.0], ["M9", 248.76, 60.0], ["M9", 248.76, 62.0], ["M9", 248.76, 64.0], ["M9", 248.76, 66.0],
  ["M9", 248.76, 68.0], ["M9", 248.76, 92.0], ["M9", 248.76, 94.0], ["M9", 248.76, 96.0], ["M9", 248.76, 98.0],
  ["M9", 248.76, 100.0], ["M9", 248.76, 102.0], ["M9", 248.76, 104.0], ["M9", 248.76, 106.0], ["M9", 248.76, 108.0],
  ["M9", 248.76, 132.0], ["M9", 248.76, 134.0], ["M9", 248.76, 136.0], ["M9", 248.76, 138.0], ["M9", 248.76, 140.0],
  ["M9", 248.76, 142.0], ["M9", 248.76, 144.0], ["M9", 248.76, 146.0], ["M9", 248.76, 148.0], ["M9", 248.76, 172.0],
  ["M9", 248.76, 174.0], ["M9", 248.76, 176.0], ["M9", 248.76, 178.0], ["M9", 248.76, 180.0], ["M9", 248.76, 182.0],
  ["M9", 248.76, 184.0], ["M9", 248.76, 186.0], ["M9", 248.76, 188.0], ["M9", 248.76, 212.0], ["M9", 248.76, 214.0],
  ["M9", 248.76, 216.0], ["M9", 248.76, 218.0], ["M9", 248.76, 220.0], ["M9", 248.76, 222.0], ["M9", 248.76, 224.0],
  ["M9", 248.76, 226.0], ["M9", 248.76, 228.0], ["M9", 248.76, 252.0], ["M9", 248.76, 254.0], ["M9", 248.76, 256.0],
  ["M9", 248.76, 258.0], ["M9", 248.76, 260.0], ["M9", 248.76, 262.0], ["M9", 248.76, 264.0], ["M9", 248.76, 266.0],
  ["M9", 248.76, 268.0], ["M9", 248.76, 292.0], ["M9", 248.76, 294.0], ["M9", 248.76, 296.0], ["M9", 248.76, 298.0],
  ["M9", 248.76, 300.0], ["M9", 248.76, 302.0], ["M9", 248.76, 304.0], ["M9", 248.76, 306.0], ["M9", 248.76, 308.0],
  ["M9", 248.76, 332.0], ["M9", 248.76, 334.0], ["M9", 248.76, 336.0], ["M9", 248.76, 338.0], ["M9", 248.76, 340.0],
  ["M9", 248.76, 342.0], ["M9", 248.76, 344.0], ["M9", 248.76, 346.0], ["M9", 248.76, 348.0], ["M9", 248.76, 372.0],
  ["M9", 248.76, 374.0], ["M9", 248.76, 376.0], ["M9", 248.76, 378.0], ["M9", 248.76, 380.0], ["M9", 248.76, 382.0],
  ["M9", 248.76, 384.0], ["M9", 248.76, 386.0], ["M9", 248.76, 388.0], ["M9", 248.76, 412.0], ["M9", 248.76, 414.0],
  ["M9", 248.76, 416.0], ["M9", 248.76, 418.0], ["M9", 248.76, 420.0], ["M9", 248.76, 422.0], ["M9", 248.76, 424.0],
  ["M9", 248.76, 426.0], ["M9", 248.76, 428.0], ["M9", 248.76, 452.0], ["M9", 248.76, 454.0], ["M9", 248.76, 456.0],
  ["M9", 248.76, 458.0], ["M9", 248.76, 460.0], ["M9", 248.76, 462.0], ["M9", 248.76, 464.0], ["M9", 248.76, 466.0],
  ["M9", 248.76, 468.0], ["M9", 288.76, 12.0], ["M9", 288.76, 14.0], ["M9", 288.76, 16.0], ["M9", 288.76, 18.0],
  ["M9", 288.76, 20.0], ["M9", 288.76, 22.0], ["M9", 288.76, 24.0], ["M9", 288.76, 26.0], ["M9", 288.76, 28.0],
  ["M9", 288.76, 52.0], ["M9", 288.76, 54.0], ["M9", 288.76, 56.0], ["M9", 288.76, 58.0], ["M9", 288.76, 60.0],
  ["M9", 288.76, 62.0], ["M9", 288.76, 64.0], ["M9", 288.76, 66.0], ["M9", 288.76, 68.0], ["M9", 288.76, 92.0],
  ["M9", 288.76, 94.0], ["M9", 288.76, 96.0], ["M9", 288.76, 98.0], ["M9", 288.76, 100.0], ["M9", 288.76, 102.0],
  ["M9", 288.76, 104.0], ["M9", 288.76, 106.0], ["M9", 288.76, 108.0], ["M9", 288.76, 132.0], ["M9", 288.76, 134.0],
  ["M9", 288.76, 136.0], ["M9", 288.76, 138.0], ["M9", 288.76, 140.0], ["M9", 288.76, 142.0], ["M9", 288.76, 144.0],
  ["M9", 288.76, 146.0], ["M9", 288.76, 148.0], ["M9", 288.76, 172.0], ["M9", 288.76, 174.0], ["M9", 288.76, 176.0],
  ["M9", 288.76, 178.0], ["M9", 288.76, 180.0], ["M9", 288.76, 182.0], ["M9", 288.76, 184.0], ["M9", 288.76, 186.0],
  ["M9", 288.76, 188.0], ["M9", 288.76, 212.0], ["M9", 288.76, 214.0], ["M9", 288.76, 216.0], ["M9", 288.76, 218.0],
  ["M9", 288.76, 220.0], ["M9", 288.76, 222.0], ["M9", 288.76, 224.0], ["M9", 288.76, 226.0], ["M9", 288.76, 228.0],
  ["M9", 288.76, 252.0], ["M9", 288.76, 254.0], ["M9", 288.76, 256.0], ["M9", 288.76, 258.0], ["M9", 288.76, 260.0],
  ["M9", 288.76, 262.0], ["M9", 288.76, 264.0], ["M9", 288.76, 266.0], ["M9", 288.76, 268.0], ["M9", 288.76, 292.0],
  ["M9", 288.76, 294.0], ["M9", 288.76, 296.0], ["M9", 288.76, 298.0], ["M9", 288.76, 300.0], ["M9", 288.76, 302.0],
  ["M9", 288.76, 304.0], ["M9", 288.76, 306.0], ["M9", 288.76, 308.0], ["M9", 288.76, 332.0], ["M9", 288.76, 334.0],
  ["M9", 288.76, 336.0], ["M9", 288.76, 338.0], ["M9", 288.76, 340.0], ["M9", 288.76, 342.0], ["M9", 288.76, 344.0],
  ["M9", 288.76, 346.0], ["M9", 288.76, 348.0], ["M9", 288.76, 372.0], ["M9", 288.76, 374.0], ["M9", 288.76, 376.0],
  ["M9", 288.76, 378.0], ["M9", 288.76, 380.0], ["M9", 288.76, 382.0], ["M9", 288.76, 384.0], ["M9", 288.76, 386.0],
  ["M9", 288.76, 388.0], ["M9", 288.76, 412.0], ["M9", 288.76, 414.0], ["M9", 288.76, 416.0], ["M9", 288.76, 418.0],
  ["M9", 288.76, 420.0], ["M9", 288.76, 422.0], ["M9", 288.76, 424.0], ["M9", 288.76, 426.0], ["M9", 288.76, 428.0],
  ["M9", 288.76, 452.0], ["M9", 288.76, 454.0], ["M9", 288.76, 456.0], ["M9", 288.76, 458.0], ["M9", 288.76, 460.0],
  ["M9", 288.76, 462.0], ["M9", 288.76, 464.0], ["M9", 288.76, 466.0], ["M9", 288.76, 468.0], ["M9", 328.76, 12.0],
  ["M9", 328.76, 14.0], ["M9", 328.76, 16.0], ["M9", 328.76, 18.0], ["M9", 328.76, 20.0], ["M9", 328.76, 22.0],
  ["M9", 328.76, 24.0], ["M9", 328.76, 26.0], ["M9", 328.76, 28.0], ["M9", 328.76, 52.0], ["M9", 328.76, 54.0],
  ["M9", 328.76, 56.0], ["M9", 328.76, 58.0], ["M9", 328.76, 60.0], ["M9", 328.76, 62.0], ["M9", 328.76, 64.0],
  ["M9", 328.76, 66.0], ["M9", 328.76, 68.0], ["M9", 328.76, 92.0], ["M9", 328.76, 94.0], ["M9", 328.76, 96.0],
  ["M9", 328.76, 98.0], ["M9", 328.76, 100.0], ["M9", 328.76, 102.0], ["M9", 328.76, 104.0], ["M9", 328.76, 106.0],
  ["M9", 328.76, 108.0], ["M9", 328.76, 132.0], ["M9", 328.76, 134.0], ["M9", 328.76, 136.0], ["M9", 328.76, 138.0],
  ["M9", 328.76, 140.0], ["M9", 328.76, 142.0], ["M9", 328.76, 144.0], ["M9", 328.76, 146.0], ["M9", 328.76, 148.0],
  ["M9", 328.76, 172.0], ["M9", 328.76, 174.0], ["M9", 328.76, 176.0], ["M9", 328.76, 178.0], ["M9", 328.76, 180.0],
  ["M9", 328.76, 182.0], ["M9", 328.76, 184.0], ["M9", 328.76, 186.0], ["M9", 328.76, 188.0], ["M9", 328.76, 212.0],
  ["M9", 328.76, 214.0], ["M9", 328.76, 216.0], ["M9", 328.76, 218.0], ["M9", 328.76, 220.0], ["M9", 328.76, 222.0],
  ["M9", 328.76, 224.0], ["M9", 328.76, 226.0], ["M9", 328.76, 228.0], ["M9", 328.76, 252.0], ["M9", 328.76, 254.0],
  ["M9", 328.76, 256.0], ["M9", 328.76, 258.0], ["M9", 328.76, 260.0], ["M9", 328.76, 262.0], ["M9", 328.76, 264.0],
  ["M9", 328.76, 266.0], ["M9", 328.76, 268.0], ["M9", 328.76, 292.0], ["M9", 328.76, 294.0], ["M9", 328.76, 296.0],
  ["M9", 328.76, 298.0], ["M9", 328.76, 300.0], ["M9", 328.76, 302.0], ["M9", 328.76, 304.0], ["M9", 328.76, 306.0],
  ["M9", 328.76, 308.0], ["M9", 328.76, 332.0], ["M9", 328.76, 334.0], ["M9", 328.76, 336.0], ["M9", 328.76, 338.0],
  ["M9", 328.76, 340.0], ["M9", 328.76, 342.0], ["M9", 328.76, 344.0], ["M9", 328.76, 346.0], ["M9", 328.76, 348.0],
  ["M9", 328.76, 372.0], ["M9", 328.76, 374.0], ["M9", 328.76, 376.0], ["M9", 328.76, 378.0], ["M9", 328.76, 380.0],
  ["M9", 328.76, 382.0], ["M9", 328.76, 384.0], ["M9", 328.76, 386.0], ["M9", 328.76, 388.0], ["M9", 328.76, 412.0],
  ["M9", 328.76, 414.0], ["M9", 328.76, 416.0], ["M9", 328.76, 418.0], ["M9", 328.76, 420.0], ["M9", 328.76, 422.0],
  ["M9", 328.76, 424.0], ["M9", 328.76, 426.0], ["M9", 328.76, 428.0], ["M9", 328.76, 452.0], ["M9", 328.76, 454.0],
  ["M9", 328.76, 456.0], ["M9", 328.76, 458.0], ["M9", 328.76, 460.0], ["M9", 328.76, 462.0], ["M9", 328.76, 464.0],
  ["M9", 328.76, 466.0], ["M9", 328.76, 468.0]
]
sources.VSS = [
  ["M9", 26.16, 32.0], ["M9", 26.16, 34.0], ["M9", 26.16, 36.0], ["M9", 26.16, 38.0], ["M9", 26.16, 40.0],
  ["M9", 26.16, 42.0], ["M9", 26.16, 44.0], ["M9", 26.16, 46.0], ["M9", 26.16, 48.0], ["M9", 26.16, 72.0],
  ["M9", 26.16, 74.0], ["M9", 26.16, 76.0], ["M9", 26.16, 78.0], ["M9", 26.16, 80.0], ["M9", 26.16, 82.0],
  ["M9", 26.16, 84.0], ["M9", 26.16, 86.0], ["M9", 26.16, 88.0], ["M9", 26.16, 112.0], ["M9", 26.16, 114.0],
  ["M9", 26.16, 116.0], ["M9", 26.16, 118.0], ["M9", 26.16, 120.0], ["M9", 26.16, 122.0], ["M9", 26.16, 124.0],
  ["M9", 26.16, 126.0], ["M9", 26.16, 128.0], ["M9", 26.16, 152.0], ["M9", 26.16, 154.0], ["M9", 26.16, 156.0],
  ["M9", 26.16, 158.0], ["M9", 26.16, 160.0], ["M9", 26.16, 162.0], ["M9", 26.16, 164.0], ["M9", 26.16, 166.0],
  ["M9", 26.16, 168.0], ["M9", 26.16, 192.0], ["M9", 26.16, 194.0], ["M9", 26.16, 196.0], ["M9", 26.16, 198.0],
  ["M9", 26.16, 200.0], ["M9", 26.16, 202.0], ["M9", 26.16, 204.0], ["M9", 26.16, 206.0], ["M9", 26.16, 208.0],
  ["M9", 26.16, 232.0], ["M9", 26.16, 234.0], ["M9", 26.16, 236.0], ["M9", 26.16, 238.0], ["M9", 26.16, 240.0],
  ["M9", 26.16, 242.0], ["M9", 26.16, 244.0], ["M9", 26.16, 246.0], ["M9", 26.16, 248.0], ["M9", 26.16, 272.0],
  ["M9", 26.16, 274.0], ["M9", 26.16, 276.0], ["M9", 26.16, 278.0], ["M9", 26.16, 280.0], ["M9", 26.16, 282.0],
  ["M9", 26.16, 284.0], ["M9", 26.16, 286.0], ["M9", 26.16, 288.0], ["M9", 26.16, 312.0], ["M9", 26.16, 314.0],
  ["M9", 26.16, 316.0], ["M9", 26.16, 318.0], ["M9", 26.16, 320.0], ["M9", 26.16, 322.0], ["M9", 26.16, 324.0],
  ["M9", 26.16, 326.0], ["M9", 26.16, 328.0], ["M9", 26.16, 352.0], ["M9", 26.16, 354.0], ["M9", 26.16, 356.0],
  ["M9", 26.16, 358.0], ["M9", 26.16, 360.0], ["M9", 26.16, 362.0], ["M9", 26.16, 364.0], ["M9", 26.16, 366.0],
  ["M9", 26.16, 368.0], ["M9", 26.16, 392.0], ["M9", 26.16, 394.0], ["M9", 26.16, 396.0], ["M9", 26.16, 398.0],
  ["M9", 26.16, 400.0], ["M9", 26.16, 402.0], ["M9", 26.16, 404.0], ["M9", 26.16, 406.0], ["M9", 26.16, 408.0],
  ["M9", 26.16, 432.0], ["M9", 26.16, 434.0], ["M9", 26.16, 436.0], ["M9", 26.16, 438.0], ["M9", 26.16, 440.0],
  ["M9", 26.16, 442.0], ["M9", 26.16, 444.0], ["M9", 26.16, 446.0], ["M9", 26.16, 448.0], ["M9", 26.16, 472.0],
  ["M9", 26.16, 474.0], ["M9", 26.16, 476.0], ["M9", 26.16, 478.0], ["M9", 26.16, 480.0], ["M9", 26.16, 482.0],
  ["M9", 26.16, 484.0], ["M9", 26.16, 486.0], ["M9", 66.16, 32.0], ["M9", 66.16, 34.0], ["M9", 66.16, 36.0],
  ["M9", 66.16, 38.0], ["M9", 66.16, 40.0], ["M9", 66.16, 42.0], ["M9", 66.16, 44.0], ["M9", 66.16, 46.0],
  ["M9", 66.16, 48.0], ["M9", 66.16, 72.0], ["M9", 66.16, 74.0], ["M9", 66.16, 76.0], ["M9", 66.16, 78.0],
  ["M9", 66.16, 80.0], ["M9", 66.16, 82.0], ["M9", 66.16, 84.0], ["M9", 66.16, 86.0], ["M9", 66.16, 88.0],
  ["M9", 66.16, 112.0], ["M9", 66.16, 114.0], ["M9", 66.16, 116.0], ["M9", 66.16, 118.0], ["M9", 66.16, 120.0],
  ["M9", 66.16, 122.0], ["M9", 66.16, 124.0], ["M9", 66.16, 126.0], ["M9", 66.16, 128.0], ["M9", 66.16, 152.0],
  ["M9", 66.16, 154.0], ["M9", 66.16, 156.0], ["M9", 66.16, 158.0], ["M9", 66.16, 160.0], ["M9", 66.16, 162.0],
  ["M9", 66.16, 164.0], ["M9", 66.16, 166.0], ["M9", 66.16, 168.0], ["M9", 66.16, 192.0], ["M9", 66.16, 194.0],
  ["M9", 66.16, 196.0], ["M9", 66.16, 198.0], ["M9", 66.16, 200.0], ["M9", 66.16, 202.0], ["M9", 66.16, 204.0],
  ["M9", 66.16, 206.0], ["M9", 66.16, 208.0], ["M9", 66.16, 232.0], ["M9", 66.16, 234.0], ["M9", 66.16, 236.0],
  ["M9", 66.16, 238.0], ["M9", 66.16, 240.0], ["M9", 66.16, 242.0], ["M9", 66.16, 244.0], ["M9", 66.16, 246.0],
  ["M9", 66.16, 248.0], ["M9", 66.16, 272.0], ["M9", 66.16, 274.0], ["M9", 66.16, 276.0], ["M9", 66.16, 278.0],
  ["M9", 66.16, 280.0], ["M9", 66.16, 282.0], ["M9", 66.16, 284.0], ["M9", 66.16, 286.0], ["M9", 66.16, 288.0],
  ["M9", 66.16, 312.0], ["M9", 66.16, 314.0], ["M9", 66.16, 316.0], ["M9", 66.16, 318.0], ["M9", 66.16, 320.0],
  ["M9", 66.16, 322.0], ["M9", 66.16, 324.0], ["M9", 66.16, 326.0], ["M9", 66.16, 328.0], ["M9", 66.16, 352.0],
  ["M9", 66.16, 354.0], ["M9", 66.16, 356.0], ["M9", 66.16, 358.0], ["M9", 66.16, 360.0], ["M9", 66.16, 362.0],
  ["M9", 66.16, 364.0], ["M9", 66.16, 366.0], ["M9", 66.16, 368.0], ["M9", 66.16, 392.0], ["M9", 66.16, 394.0],
  ["M9", 66.16, 396.0], ["M9", 66.16, 398.0], ["M9", 66.16, 400.0], ["M9", 66.16, 402.0], ["M9", 66.16, 404.0],
  ["M9", 66.16, 406.0], ["M9", 66.16, 408.0], ["M9", 66.16, 432.0], ["M9", 66.16, 434.0], ["M9", 66.16, 436.0],
  ["M9", 66.16, 438.0], ["M9", 66.16, 440.0], ["M9", 66.16, 442.0], ["M9", 66.16, 444.0], ["M9", 66.16, 446.0],
  ["M9", 66.16, 448.0], ["M9", 66.16, 472.0], ["M9", 66.16, 474.0], ["M9", 66.16, 476.0], ["M9", 66.16, 478.0],
  ["M9", 66.16, 480.0], ["M9", 66.16, 482.0], ["M9", 66.16, 484.0], ["M9", 66.16, 486.0], ["M9", 106.16, 32.0],
  ["M9", 106.16, 34.0], ["M9", 106.16, 36.0], ["M9", 106.16, 38.0], ["M9", 106.16, 40.0], ["M9", 106.16, 42.0],
  ["M9", 106.16, 44.0], ["M9", 106.16, 46.0], ["M9", 106.16, 48.0], ["M9", 106.16, 72.0], ["M9", 106.16, 74.0],
  ["M9", 106.16, 76.0], ["M9", 106.16, 78.0], ["M9", 106.16, 80.0], ["M9", 106.16, 82.0], ["M9", 106.16, 84.0],
  ["M9", 106.16, 86.0], ["M9", 106.16, 88.0], ["M9", 106.16, 112.0], ["M9", 106.16, 114.0], ["M9", 106.16, 116.0],
  ["M9", 106.16, 118.0], ["M9", 106.16, 120.0], ["M9", 106.16, 122.0], ["M9", 106.16, 124.0], ["M9", 106.16, 126.0],
  ["M9", 106.16, 128.0], ["M9", 106.16, 152.0], ["M9", 106.16, 154.0], ["M9", 106.16, 156.0], ["M9", 106.16, 158.0],
  ["M9", 106.16, 160.0], ["M9", 106.16, 162.0], ["M9", 106.16, 164.0], ["M9", 106.16, 166.0], ["M9", 106.16, 168.0],
  ["M9", 106.16, 192.0], ["M9", 106.16, 194.0], ["M9", 106.16, 196.0], ["M9", 106.16, 198.0], ["M9", 106.16, 200.0],
  ["M9", 106.16, 202.0], ["M9", 106.16, 204.0], ["M9", 106.16, 206.0], ["M9", 106.16, 208.0], ["M9", 106.16, 232.0],
  ["M9", 106.16, 234.0], ["M9", 106.16, 236.0], ["M9", 106.16, 238.0], ["M9", 106.16, 240.0], ["M9", 106.16, 242.0],
  ["M9", 106.16, 244.0], ["M9", 106.16, 246.0], ["M9", 106.16, 248.0], ["M9", 106.16, 272.0], ["M9", 106.16, 274.0],
  ["M9", 106.16, 276.0], ["M9", 106.16, 278.0], ["M9", 106.16, 280.0], ["M9", 106.16, 282.0], ["M9", 106.16, 284.0],
  ["M9", 106.16, 286.0], ["M9", 106.16, 288.0], ["M9", 106.16, 312.0], ["M9", 106.16, 314.0], ["M9", 106.16, 316.0],
  ["M9", 106.16, 318.0], ["M9", 106.16, 320.0], ["M9", 106.16, 322.0], ["M9", 106.16, 324.0], ["M9", 106.16, 326.0],
  ["M9", 106.16, 328.0], ["M9", 106.16, 352.0], ["M9", 106.16, 354.0], ["M9", 106.16, 356.0], ["M9", 106.16, 358.0],
  ["M9", 106.16, 360.0], ["M9", 106.16, 362.0], ["M9", 106.16, 364.0], ["M9", 106.16, 366.0], ["M9", 106.16, 368.0],
  ["M9", 106.16, 392.0], ["M9", 106.16, 394.0], ["M9", 106.16, 396.0], ["M9", 106.16, 398.0], ["M9", 106.16, 400.0],
  ["M9", 106.16, 402.0], ["M9", 106.16, 404.0], ["M9", 106.16, 406.0], ["M9", 106.16, 408.0], ["M9", 106.16, 432.0],
  ["M9", 106.16, 434.0], ["M9", 106.16, 436.0], ["M9", 106.16, 438.0], ["M9", 106.16, 440.0], ["M9", 106.16, 442.0],
  ["M9", 106.16, 444.0], ["M9", 106.16, 446.0], ["M9", 106.16, 448.0], ["M9", 106.16, 472.0], ["M9", 106.16, 474.0],
  ["M9", 106.16, 476.0], ["M9", 106.16, 478.0], ["M9", 106.16, 480.0], ["M9", 106.16, 482.0], ["M9", 106.16, 484.0],
  ["M9", 106.16, 486.0], ["M9", 146.16, 32.0], ["M9", 146.16, 34.0], ["M9", 146.16, 36.0], ["M9", 146.16, 38.0],
  ["M9", 146.16, 40.0], ["M9", 146.16, 42.0], ["M9", 146.16, 44.0], ["M9", 146.16, 46.0], ["M9", 146.16, 48.0],
  ["M9", 146.16, 72.0], ["M9", 146.16, 74.0], ["M9", 146.16, 76.0], ["M9", 146.16, 78.0], ["M9", 146.16, 80.0],
  ["M9", 146.16, 82.0], ["M9", 146.16, 84.0], ["M9", 146.16, 86.0], ["M9", 146.16, 88.0], ["M9", 146.16, 112.0],
  ["M9", 146.16, 114.0], ["M9", 146.16, 116.0], ["M9", 146.16, 118.0], ["M9", 146.16, 120.0], ["M9", 146.16, 122.0],
  ["M9", 146.16, 124.0], ["M9", 146.16, 126.0], ["M9", 146.16, 128.0], ["M9", 146.16, 152.0], ["M9", 146.16, 154.0],
  ["M9", 146.16, 156.0], ["M9", 146.16, 158.0], ["M9", 146.16, 160.0], ["M9", 146.16, 162.0], ["M9", 146.16, 164.0],
  ["M9", 146.16, 166.0], ["M9", 146.16, 168.0], ["M9", 146.16, 192.0], ["M9", 146.16, 194.0], ["M9", 146.16, 196.0],
  ["M9", 146.16, 198.0], ["M9", 146.16, 200.0], ["M9", 146.16, 202.0], ["M9", 146.16, 204.0], ["M9", 146.16, 206.0],
  ["M9", 146.16, 208.0], ["M9", 146.16, 232.0], ["M9", 146.16, 234.0], ["M9", 146.16, 236.0], ["M9", 146.16, 238.0],
  ["M9", 146.16, 240.0], ["M9", 146.16, 242.0], ["M9", 146.16, 244.0], ["M9", 146.16, 246.0], ["M9", 146.16, 248.0],
  ["M9", 146.16, 272.0], ["M9", 146.16, 274.0], ["M9", 146.16, 276.0], ["M9", 146.16, 278.0], ["M9", 146.16, 280.0],
  ["M9", 146.16, 282.0], ["M9", 146.16, 284.0], ["M9", 146.16, 286.0], ["M9", 146.16, 288.0], ["M9", 146.16, 312.0],
  ["M9", 146.16, 314.0], ["M9", 146.16, 316.0], ["M9", 146.16, 318.0], ["M9", 146.16, 320.0], ["M9", 146.16, 322.0],
  ["M9", 146.16, 324.0], ["M9", 146.16, 326.0], ["M9", 146.16, 328.0], ["M9", 146.16, 352.0], ["M9", 146.16, 354.0],
  ["M9", 146.16, 356.0], ["M9", 146.16, 358.0], ["M9", 146.16, 360.0], ["M9", 146.16, 362.0], ["M9", 146.16, 364.0],
  ["M9", 146.16, 366.0], ["M9", 146.16, 368.0], ["M9", 146.16, 392.0], ["M9", 146.16, 394.0], ["M9", 146.16, 396.0],
  ["M9", 146.16, 398.0], ["M9", 146.16, 400.0], ["M9", 146.16, 402.0], ["M9", 146.16, 404.0], ["M9", 146.16, 406.0],
  ["M9", 146.16, 408.0], ["M9", 146.16, 432.0], ["M9", 146.16, 434.0], ["M9", 146.16, 436.0], ["M9", 146.16, 438.0],
  ["M9", 146.16, 440.0], ["M9", 146.16, 442.0], ["M9", 146.16, 444.0], ["M9", 146.16, 446.0], ["M9", 146.16, 448.0],
  ["M9", 146.16, 472.0], ["M9", 146.16, 474.0], ["M9", 146.16, 476.0], ["M9", 146.16, 478.0], ["M9", 146.16, 480.0],
  ["M9", 146.16, 482.0], ["M9", 146.16, 484.0], ["M9", 146.16, 486.0], ["M9", 186.16, 32.0], ["M9", 186.16, 34.0],
  ["M9", 186.16, 36.0], ["M9", 186.16, 38.0], ["M9", 186.16, 40.0], ["M9", 186.16, 42.0], ["M9", 186.16, 44.0],
  ["M9", 186.16, 46.0], ["M9", 186.16, 48.0], ["M9", 186.16, 72.0], ["M9", 186.16, 74.0], ["M9", 186.16, 76.0],
  ["M9", 186.16, 78.0], ["M9", 186.16, 80.0], ["M9", 186.16, 82.0], ["M9", 186.16, 84.0], ["M9", 186.16, 86.0],
  ["M9", 186.16, 88.0], ["M9", 186.16, 112.0], ["M9", 186.16, 114.0], ["M9", 186.16, 116.0], ["M9", 186.16, 118.0],
  ["M9", 186.16, 120.0], ["M9", 186.16, 122.0], ["M9", 186.16, 124.0], ["M9", 186.16, 126.0], ["M9", 186.16, 128.0],
  ["M9", 186.16, 152.0], ["M9", 186.16, 154.0], ["M9", 186.16, 156.0], ["M9", 186.16, 158.0], ["M9", 186.16, 160.0],
  ["M9", 186.16, 162.0], ["M9", 186.16, 164.0], ["M9", 186.16, 166.0], ["M9", 186.16, 168.0], ["M9", 186.16, 192.0],
  ["M9", 186.16, 194.0], ["M9", 186.16, 196.0], ["M9", 186.16, 198.0], ["M9", 186.16, 200.0], ["M9", 186.16, 202.0],
  ["M9", 186.16, 204.0], ["M9", 186.16, 206.0], ["M9", 186.16, 208.0], ["M9", 186.16, 232.0], ["M9", 186.16, 234.0],
  ["M9", 186.16, 236.0], ["M9", 186.16, 238.0], ["M9", 186.16, 240.0], ["M9", 186.16, 242.0], ["M9", 186.16, 244.0],
  ["M9", 186.16, 246.0], ["M9", 186.16, 248.0], ["M9", 186.16, 272.0], ["M9", 186.16, 274.0], ["M9", 186.16, 276.0],
  ["M9", 186.16, 278.0], ["M9", 186.16, 280.0], ["M9", 186.16, 282.0], ["M9", 186.16, 284.0], ["M9", 186.16, 286.0],
  ["M9", 186.16, 288.0], ["M9", 186.16, 312.0], ["M9", 186.16, 314.0], ["M9", 186.16, 316.0], ["M9", 186.16, 318.0],
  ["M9", 186.16, 320.0], ["M9", 186.16, 322.0], ["M9", 186.16, 324.0], ["M9", 186.16, 326.0], ["M9", 186.16, 328.0],
  ["M9", 186.16, 352.0], ["M9", 186.16, 354.0], ["M9", 186.16, 356.0], ["M9", 186.16, 358.0], ["M9", 186.16, 360.0],
  ["M9", 186.16, 362.0], ["M9", 186.16, 364.0], ["M9", 186.16, 366.0], ["M9", 186.16, 368.0], ["M9", 186.16, 392.0],
  ["M9", 186.16, 394.0], ["M9", 186.16, 396.0], ["M9", 186.16, 398.0], ["M9", 186.16, 400.0], ["M9", 186.16, 402.0],
  ["M9", 186.16, 404.0], ["M9", 186.16, 406.0], ["M9", 186.16, 408.0], ["M9", 186.16, 432.0], ["M9", 186.16, 434.0],
  ["M9", 186.16, 436.0], ["M9", 186.16, 438.0], ["M9", 186.16, 440.0], ["M9", 186.16, 442.0], ["M9", 186.16, 444.0],
  ["M9", 186.16, 446.0], ["M9", 186.16, 448.0], ["M9", 186.16, 472.0], ["M9", 186.16, 474.0], ["M9", 186.16, 476.0],
  ["M9", 186.16, 478.0], ["M9", 186.16, 480.0], ["M9", 186.16, 482.0], ["M9", 186.16, 484.0], ["M9", 186.16, 486.0],
  ["M9", 226.16, 32.0], ["M9", 226.16, 34.0], ["M9", 226.16, 36.0], ["M9", 226.16, 38.0], ["M9", 226.16, 40.0],
  ["M9", 226.16, 42.0], ["M9", 226.16, 44.0], ["M9", 226.16, 46.0], ["M9", 226.16, 48.0], ["M9", 226.16, 72.0],
  ["M9", 226.16, 74.0], ["M9", 226.16, 76.0], ["M9", 226.16, 78.0], ["M9", 226.16, 80.0], ["M9", 226.16, 82.0],
  ["M9", 226.16, 84.0], ["M9", 226.16, 86.0], ["M9", 226.16, 88.0], ["M9", 226.16, 112.0], ["M9", 226.16, 114.0],
  ["M9", 226.16, 116.0], ["M9", 226.16, 118.0], ["M9", 226.16, 120.0], ["M9", 226.16, 122.0], ["M9", 226.16, 124.0],
  ["M9", 226.16, 126.0], ["M9", 226.16, 128.0], ["M9", 226.16, 152.0], ["M9", 226.16, 154.0], ["M9", 226.16, 156.0],
  ["M9", 226.16, 158.0], ["M9", 226.16, 160.0], ["M9", 226.16, 162.0], ["M9", 226.16, 164.0], ["M9", 226.16, 166.0],
  ["M9", 226.16, 168.0], ["M9", 226.16, 192.0], ["M9", 226.16, 194.0], ["M9", 226.16, 196.0], ["M9", 226.16, 198.0],
  ["M9", 226.16, 200.0], ["M9", 226.16, 202.0], ["M9", 226.16, 204.0], ["M9", 226.16, 206.0], ["M9", 226.16, 208.0],
  ["M9", 226.16, 232.0], ["M9", 226.16, 234.0], ["M9", 226.16, 236.0], ["M9", 226.16, 238.0], ["M9", 226.16, 240.0],
  ["M9", 226.16, 242.0], ["M9", 226.16, 244.0], ["M9", 226.16, 246.0], ["M9", 226.16, 248.0], ["M9", 226.16, 272.0],
  ["M9", 226.16, 274.0], ["M9", 226.16, 276.0], ["M9", 226.16, 278.0], ["M9", 226.16, 280.0], ["M9", 226.16, 282.0],
  ["M9", 226.16, 284.0], ["M9", 226.16, 286.0], ["M9", 226.16, 288.0], ["M9", 226.16, 312.0], ["M9", 226.16, 314.0],
  ["M9", 226.16, 316.0], ["M9", 226.16, 318.0], ["M9", 226.16, 320.0], ["M9", 226.16, 322.0], ["M9", 226.16, 324.0],
  ["M9", 226.16, 326.0], ["M9", 226.16, 328.0], ["M9", 226.16, 352.0], ["M9", 226.16, 354.0], ["M9", 226.16, 356.0],
  ["M9", 226.16, 358.0], ["M9", 226.16, 360.0], ["M9", 226.16, 362.0], ["M9", 226.16, 364.0], ["M9", 226.16, 366.0],
  ["M9", 226.16, 368.0], ["M9", 226.16, 392.0], ["M9", 226.16, 394.0], ["M9", 226.16, 396.0], ["M9", 226.16, 398.0],
  ["M9", 226.16, 400.0], ["M9", 226.16, 402.0], ["M9", 226.16, 404.0], ["M9", 226.16, 406.0], ["M9", 226.16, 408.0],
  ["M9", 226.16, 432.0], ["M9", 226.16, 434.0], ["M9", 226.16, 436.0], ["M9", 226.16, 438.0], ["M9", 226.16, 440.0],
  ["M9", 226.16, 442.0], ["M9", 226.16, 444.0], ["M9", 226.16, 446.0], ["M9", 226.16, 448.0], ["M9", 226.16, 472.0],
  ["M9", 226.16, 474.0], ["M9", 226.16, 476.0], ["M9", 226.16, 478.0], ["M9", 226.16, 480.0], ["M9", 226.16, 482.0],
  ["M9", 226.16, 484.0], ["M9", 226.16, 486.0], ["M9", 266.16, 32.0], ["M9", 266.16, 34.0], ["M9", 266.16, 36.0],
  ["M9", 266.16, 38.0], ["M9", 266.16, 40.0], ["M9", 266.16, 42.0], ["M9", 266.16, 44.0], ["M9", 266.16, 46.0],
  ["M9", 266.16, 48.0], ["M9", 266.16, 72.0], ["M9", 266.16, 74.0], ["M9", 266.16, 76.0], ["M9", 266.16, 78.0],
  ["M9", 266.16, 80.0], ["M9", 266.16, 82.0], ["M9", 266.16, 84.0], ["M9", 266.16, 86.0], ["M9", 266.16, 88.0],
  ["M9", 266.16, 112.0], ["M9", 266.16, 114.0], ["M9", 266.16, 116.0], ["M9", 266.16, 118.0], ["M9", 266.16, 120.0],
  ["M9", 266.16, 122.0], ["M9", 266.16, 124.0], ["M9", 266.16, 126.0], ["M9", 266.16, 128.0], ["M9", 266.16, 152.0],
  ["M9", 266.16, 154.0], ["M9", 266.16, 156.0], ["M9", 266.16, 158.0], ["M9", 266.16, 160.0], ["M9", 266.16, 162.0],
  ["M9", 266.16, 164.0], ["M9", 266.16, 166.0], ["M9", 266.16, 168.0], ["M9", 266.16, 192.0], ["M9", 266.16, 194.0],
  ["M9", 266.16, 196.0], ["M9", 266.16, 198.0], ["M9", 266.16, 200.0], ["M9", 266.16, 202.0], ["M9", 266.16, 204.0],
  ["M9", 266.16, 206.0], ["M9", 266.16, 208.0], ["M9", 266.16, 232.0], ["M9", 266.16, 234.0], ["M9", 266.16, 236.0],
  ["M9", 266.16, 238.0], ["M9", 266.16, 240.0], ["M9", 266.16, 242.0], ["M9", 266.16, 244.0], ["M9", 266.16, 246.0],
  ["M9", 266.16, 248.0], ["M9", 266.16, 272.0], ["M9", 266.16, 274.0], ["M9", 266.16, 276.0], ["M9", 266.16, 278.0],
  ["M9", 266.16, 280.0], ["M9", 266.16, 282.0], ["M9", 266.16, 284.0], ["M9", 266.16, 286.0], ["M9", 266.16, 288.0],
  ["M9", 266.16, 312.0], ["M9", 266.16, 314.0], ["M9", 266.16, 316.0], ["M9", 266.16, 318.0], ["M9", 266.16, 320.0],
  ["M9", 266.16, 322.0], ["M9", 266.16, 324.0], ["M9", 266.16, 326.0], ["M9", 266.16, 328.0], ["M9", 266.16, 352.0],
  ["M9", 266.16, 354.0], ["M9", 266.16, 356.0], ["M9", 266.16, 358.0], ["M9", 266.16, 360.0], ["M9", 266.16, 362.0],
  ["M9", 266.16, 364.0], ["M9", 266.16, 366.0], ["M9", 266.16, 368.0], ["M9", 266.16, 392.0], ["M9", 266.16, 394.0],
  ["M9", 266.16, 396.0], ["M9", 266.16, 398.0], ["M9", 266.16, 400.0], ["M9", 266.16, 402.0], ["M9", 266.16, 404.0],
  ["M9", 266.16, 406.0], ["M9", 266.16, 408.0], ["M9", 266.16, 432.0], ["M9", 266.16, 434.0], ["M9", 266.16, 436.0],
  ["M9", 266.16, 438.0], ["M9", 266.16, 440.0], ["M9", 266.16, 442.0], ["M9", 266.16, 444.0], ["M9", 266.16, 446.0],
  ["M9", 266.16, 448.0], ["M9", 266.16, 472.0], ["M9", 266.16, 474.0], ["M9", 266.16, 476.0], ["M9", 266.16, 478.0],
  ["M9", 266.16, 480.0], ["M9", 266.16, 482.0], ["M9", 266.16, 484.0], ["M9", 266.16, 486.0], ["M9", 306.16, 32.0],
  ["M9", 306.16, 34.0], ["M9", 306.16, 36.0], ["M9", 306.16, 38.0], ["M9", 306.16, 40.0], ["M9", 306.16, 42.0],
  ["M9", 306.16, 44.0], ["M9", 306.16, 46.0], ["M9", 306.16, 48.0], ["M9", 306.16, 72.0], ["M9", 306.16, 74.0],
  ["M9", 306.16, 76.0], ["M9", 306.16, 78.0], ["M9", 306.16, 80.0], ["M9", 306.16, 82.0], ["M9", 306.16, 84.0],
  ["M9", 306.16, 86.0], ["M9", 306.16, 88.0], ["M9", 306.16, 112.0], ["M9", 306.16, 114.0], ["M9", 306.16, 116.0],
  ["M9", 306.16, 118.0], ["M9", 306.16, 120.0], ["M9", 306.16, 122.0], ["M9", 306.16, 124.0], ["M9", 306.16, 126.0],
  ["M9", 306.16, 128.0], ["M9", 306.16, 152.0], ["M9", 306.16, 154.0], ["M9", 306.16, 156.0], ["M9", 306.16, 158.0],
  ["M9", 306.16, 160.0], ["M9", 306.16, 162.0], ["M9", 306.16, 164.0], ["M9", 306.16, 166.0], ["M9", 306.16, 168.0],
  ["M9", 306.16, 192.0], ["M9", 306.16, 194.0], ["M9", 306.16, 196.0], ["M9", 306.16, 198.0], ["M9", 306.16, 200.0],
  ["M9", 306.16, 202.0], ["M9", 306.16, 204.0], ["M9", 306.16, 206.0], ["M9", 306.16, 208.0], ["M9", 306.16, 232.0],
  ["M9", 306.16, 234.0], ["M9", 306.16, 236.0], ["M9", 306.16, 238.0], ["M9", 306.16, 240.0], ["M9", 306.16, 242.0],
  ["M9", 306.16, 244.0], ["M9", 306.16, 246.0], ["M9", 306.16, 248.0], ["M9", 306.16, 272.0], ["M9", 306.16, 274.0],
  ["M9", 306.16, 276.0], ["M9", 306.16, 278.0], ["M9", 306.16, 280.0], ["M9", 306.16, 282.0], ["M9", 306.16, 284.0],
  ["M9", 306.16, 286.0], ["M9", 306.16, 288.0], ["M9", 306.16, 312.0], ["M9", 306.16, 314.0], ["M9", 306.16, 316.0],
  ["M9", 306.16, 318.0], ["M9", 306.16, 320.0], ["M9", 306.16, 322.0], ["M9", 306.16, 324.0], ["M9", 306.16, 326.0],
  ["M9", 306.16, 328.0], ["M9", 306.16, 352.0], ["M9", 306.16, 354.0], ["M9", 306.16, 356.0], ["M9", 306.16, 358.0],
  ["M9", 306.16, 360.0], ["M9", 306.16, 362.0], ["M9", 306.16, 364.0], ["M9", 306.16, 366.0], ["M9", 306.16, 368.0],
  ["M9", 306.16, 392.0], ["M9", 306.16, 394.0], ["M9", 306.16, 396.0], ["M9", 306.16, 398.0], ["M9", 306.16, 400.0],
  ["M9", 306.16, 402.0], ["M9", 306.16, 404.0], ["M9", 306.16, 406.0], ["M9", 306.16, 408.0], ["M9", 306.16, 432.0],
  ["M9", 306.16, 434.0], ["M9", 306.16, 436.0], ["M9", 306.16, 438.0], ["M9", 306.16, 440.0], ["M9", 306.16, 442.0],
  ["M9", 306.16, 444.0], ["M9", 306.16, 446.0], ["M9", 306.16, 448.0], ["M9", 306.16, 472.0], ["M9", 306.16, 474.0],
  ["M9", 306.16, 476.0], ["M9", 306.16, 478.0], ["M9", 306.16, 480.0], ["M9", 306.16, 482.0], ["M9", 306.16, 484.0],
  ["M9", 306.16, 486.0], ["M9", 346.16, 32.0], ["M9", 346.16, 34.0], ["M9", 346.16, 36.0], ["M9", 346.16, 38.0],
  ["M9", 346.16, 40.0], ["M9", 346.16, 42.0], ["M9", 346.16, 44.0], ["M9", 346.16, 46.0], ["M9", 346.16, 48.0],
  ["M9", 346.16, 72.0], ["M9", 346.16, 74.0], ["M9", 346.16, 76.0], ["M9", 346.16, 78.0], ["M9", 346.16, 80.0],
  ["M9", 346.16, 82.0], ["M9", 346.16, 84.0], ["M9", 346.16, 86.0], ["M9", 346.16, 88.0], ["M9", 346.16, 112.0],
  ["M9", 346.16, 114.0], ["M9", 346.16, 116.0], ["M9", 346.16, 118.0], ["M9", 346.16, 120.0], ["M9", 346.16, 122.0],
  ["M9", 346.16, 124.0], ["M9", 346.16, 126.0], ["M9", 346.16, 128.0], ["M9", 346.16, 152.0], ["M9", 346.16, 154.0],
  ["M9", 346.16, 156.0], ["M9", 346.16, 158.0], ["M9", 346.16, 160.0], ["M9", 346.16, 162.0], ["M9", 346.16, 164.0],
  ["M9", 346.16, 166.0], ["M9", 346.16, 168.0], ["M9", 346.16, 192.0], ["M9", 346.16, 194.0], ["M9", 346.16, 196.0],
  ["M9", 346.16, 198.0], ["M9", 346.16, 200.0], ["M9", 346.16, 202.0], ["M9", 346.16, 204.0], ["M9", 346.16, 206.0],
  ["M9", 346.16, 208.0], ["M9", 346.16, 232.0], ["M9", 346.16, 234.0], ["M9", 346.16, 236.0], ["M9", 346.16, 238.0],
  ["M9", 346.16, 240.0], ["M9", 346.16, 242.0], ["M9", 346.16, 244.0], ["M9", 346.16, 246.0], ["M9", 346.16, 248.0],
  ["M9", 346.16, 272.0], ["M9", 346.16, 274.0], ["M9", 346.16, 276.0], ["M9", 346.16, 278.0], ["M9", 346.16, 280.0],
  ["M9", 346.16, 282.0], ["M9", 346.16, 284.0], ["M9", 346.16, 286.0], ["M9", 346.16, 288.0], ["M9", 346.16, 312.0],
  ["M9", 346.16, 314.0], ["M9", 346.16, 316.0], ["M9", 346.16, 318.0], ["M9", 346.16, 320.0], ["M9", 346.16, 322.0],
  ["M9", 346.16, 324.0], ["M9", 346.16, 326.0], ["M9", 346.16, 328.0], ["M9", 346.16, 352.0], ["M9", 346.16, 354.0],
  ["M9", 346.16, 356.0], ["M9", 346.16, 358.0], ["M9", 346.16, 360.0], ["M9", 346.16, 362.0], ["M9", 346.16, 364.0],
  ["M9", 346.16, 366.0], ["M9", 346.16, 368.0], ["M9", 346.16, 392.0], ["M9", 346.16, 394.0], ["M9", 346.16, 396.0],
  ["M9", 346.16, 398.0], ["M9", 346.16, 400.0], ["M9", 346.16, 402.0], ["M9", 346.16, 404.0], ["M9", 346.16, 406.0],
  ["M9", 346.16, 408.0], ["M9", 346.16, 432.0], ["M9", 346.16, 434.0], ["M9", 346.16, 436.0], ["M9", 346.16, 438.0],
  ["M9", 346.16, 440.0], ["M9", 346.16, 442.0], ["M9", 346.16, 444.0], ["M9", 346.16, 446.0], ["M9", 346.16, 448.0],
  ["M9", 346.16, 472.0], ["M9", 346.16, 474.0], ["M9", 346.16, 476.0], ["M9", 346.16, 478.0], ["M9", 346.16, 480.0],
  ["M9", 346.16, 482.0], ["M9", 346.16, 484.0], ["M9", 346.16, 486.0]
]
# end of bump feed points

# A request names its sectors by its mask, so the sector bits of its address are not read.
[[allow]]
what = "unread_input"
names = ["req0_addr[0]", "req0_addr[1]", "req1_addr[0]", "req1_addr[1]", "req2_addr[0]", "req2_addr[1]",
  "req3_addr[0]", "req3_addr[1]"]
reason = "the interface ignores req_addr[1:0]; the mask gives the sectors"

# clock domain crossings
[[crossing]]
scheme = "other"
from = ["fab_rst_n", "ring_rst_n"]
to = ["u_chan*.fab_rst_n", "u_chan*.ring_rst_n", "u_port*.fab_rst_n"]
reason = "each partition takes the raw resets into its own reset synchronizers, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, into the top's reset synchronizers and the partitions' own"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.commit_request", "u_cfg.commit_acknowledge", "u_cfg.u_node.snap_request", "u_cfg.u_node.snap_acknowledge"]
reason = "the commit and snapshot handshakes between ring_clk and fclk, four-phase levels"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.shadow", "u_cfg.commit_result", "u_cfg.u_node.fclk_value", "u_cfg.u_node.snap_address"]
reason = "shadow registers, the commit result and the snapshot data and address, held stable from request to acknowledgement and taken only after the synchronized handshake"

[timing]
depth_derates = "The four aiu_chan and four aiu_port instances take no cell derate at this level: each partition's timing views are written with its own 5% early and late derates (10% on its memories) in their min and max arcs, so a second 5% on those arcs would count the same OCV twice, about 30 ps on each side of the request-lane window at the slow corner. Every other cell and net keeps 5%, and the metadata memory 10%."
