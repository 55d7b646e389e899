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

# The supply enters at bumps on M9, modelled on a 40 um grid for each rail, the
# VSS grid offset from the VDD grid by about half a pitch. Each bump feeds the
# strap of its rail under its centre.
[power]
sources.VDD = [
  ["M9", 8.76, 20.0], ["M9", 48.76, 20.0], ["M9", 88.76, 20.0], ["M9", 128.76, 20.0], ["M9", 168.76, 20.0],
  ["M9", 208.76, 20.0], ["M9", 248.76, 20.0], ["M9", 288.76, 20.0], ["M9", 328.76, 20.0], ["M9", 8.76, 60.0],
  ["M9", 48.76, 60.0], ["M9", 88.76, 60.0], ["M9", 128.76, 60.0], ["M9", 168.76, 60.0], ["M9", 208.76, 60.0],
  ["M9", 248.76, 60.0], ["M9", 288.76, 60.0], ["M9", 328.76, 60.0], ["M9", 8.76, 100.0], ["M9", 48.76, 100.0],
  ["M9", 88.76, 100.0], ["M9", 128.76, 100.0], ["M9", 168.76, 100.0], ["M9", 208.76, 100.0], ["M9", 248.76, 100.0],
  ["M9", 288.76, 100.0], ["M9", 328.76, 100.0], ["M9", 8.76, 140.0], ["M9", 48.76, 140.0], ["M9", 88.76, 140.0],
  ["M9", 128.76, 140.0], ["M9", 168.76, 140.0], ["M9", 208.76, 140.0], ["M9", 248.76, 140.0], ["M9", 288.76, 140.0],
  ["M9", 328.76, 140.0], ["M9", 8.76, 180.0], ["M9", 48.76, 180.0], ["M9", 88.76, 180.0], ["M9", 128.76, 180.0],
  ["M9", 168.76, 180.0], ["M9", 208.76, 180.0], ["M9", 248.76, 180.0], ["M9", 288.76, 180.0], ["M9", 328.76, 180.0],
  ["M9", 8.76, 220.0], ["M9", 48.76, 220.0], ["M9", 88.76, 220.0], ["M9", 128.76, 220.0], ["M9", 168.76, 220.0],
  ["M9", 208.76, 220.0], ["M9", 248.76, 220.0], ["M9", 288.76, 220.0], ["M9", 328.76, 220.0], ["M9", 8.76, 260.0],
  ["M9", 48.76, 260.0], ["M9", 88.76, 260.0], ["M9", 128.76, 260.0], ["M9", 168.76, 260.0], ["M9", 208.76, 260.0],
  ["M9", 248.76, 260.0], ["M9", 288.76, 260.0], ["M9", 328.76, 260.0], ["M9", 8.76, 300.0], ["M9", 48.76, 300.0],
  ["M9", 88.76, 300.0], ["M9", 128.76, 300.0], ["M9", 168.76, 300.0], ["M9", 208.76, 300.0], ["M9", 248.76, 300.0],
  ["M9", 288.76, 300.0], ["M9", 328.76, 300.0], ["M9", 8.76, 340.0], ["M9", 48.76, 340.0], ["M9", 88.76, 340.0],
  ["M9", 128.76, 340.0], ["M9", 168.76, 340.0], ["M9", 208.76, 340.0], ["M9", 248.76, 340.0], ["M9", 288.76, 340.0],
  ["M9", 328.76, 340.0], ["M9", 8.76, 380.0], ["M9", 48.76, 380.0], ["M9", 88.76, 380.0], ["M9", 128.76, 380.0],
  ["M9", 168.76, 380.0], ["M9", 208.76, 380.0], ["M9", 248.76, 380.0], ["M9", 288.76, 380.0], ["M9", 328.76, 380.0],
  ["M9", 8.76, 420.0], ["M9", 48.76, 420.0], ["M9", 88.76, 420.0], ["M9", 128.76, 420.0], ["M9", 168.76, 420.0],
  ["M9", 208.76, 420.0], ["M9", 248.76, 420.0], ["M9", 288.76, 420.0], ["M9", 328.76, 420.0],
]
sources.VSS = [
  ["M9", 26.16, 40.0], ["M9", 66.16, 40.0], ["M9", 106.16, 40.0], ["M9", 146.16, 40.0], ["M9", 186.16, 40.0],
  ["M9", 226.16, 40.0], ["M9", 266.16, 40.0], ["M9", 306.16, 40.0], ["M9", 346.16, 40.0], ["M9", 26.16, 80.0],
  ["M9", 66.16, 80.0], ["M9", 106.16, 80.0], ["M9", 146.16, 80.0], ["M9", 186.16, 80.0], ["M9", 226.16, 80.0],
  ["M9", 266.16, 80.0], ["M9", 306.16, 80.0], ["M9", 346.16, 80.0], ["M9", 26.16, 120.0], ["M9", 66.16, 120.0],
  ["M9", 106.16, 120.0], ["M9", 146.16, 120.0], ["M9", 186.16, 120.0], ["M9", 226.16, 120.0], ["M9", 266.16, 120.0],
  ["M9", 306.16, 120.0], ["M9", 346.16, 120.0], ["M9", 26.16, 160.0], ["M9", 66.16, 160.0], ["M9", 106.16, 160.0],
  ["M9", 146.16, 160.0], ["M9", 186.16, 160.0], ["M9", 226.16, 160.0], ["M9", 266.16, 160.0], ["M9", 306.16, 160.0],
  ["M9", 346.16, 160.0], ["M9", 26.16, 200.0], ["M9", 66.16, 200.0], ["M9", 106.16, 200.0], ["M9", 146.16, 200.0],
  ["M9", 186.16, 200.0], ["M9", 226.16, 200.0], ["M9", 266.16, 200.0], ["M9", 306.16, 200.0], ["M9", 346.16, 200.0],
  ["M9", 26.16, 240.0], ["M9", 66.16, 240.0], ["M9", 106.16, 240.0], ["M9", 146.16, 240.0], ["M9", 186.16, 240.0],
  ["M9", 226.16, 240.0], ["M9", 266.16, 240.0], ["M9", 306.16, 240.0], ["M9", 346.16, 240.0], ["M9", 26.16, 280.0],
  ["M9", 66.16, 280.0], ["M9", 106.16, 280.0], ["M9", 146.16, 280.0], ["M9", 186.16, 280.0], ["M9", 226.16, 280.0],
  ["M9", 266.16, 280.0], ["M9", 306.16, 280.0], ["M9", 346.16, 280.0], ["M9", 26.16, 320.0], ["M9", 66.16, 320.0],
  ["M9", 106.16, 320.0], ["M9", 146.16, 320.0], ["M9", 186.16, 320.0], ["M9", 226.16, 320.0], ["M9", 266.16, 320.0],
  ["M9", 306.16, 320.0], ["M9", 346.16, 320.0], ["M9", 26.16, 360.0], ["M9", 66.16, 360.0], ["M9", 106.16, 360.0],
  ["M9", 146.16, 360.0], ["M9", 186.16, 360.0], ["M9", 226.16, 360.0], ["M9", 266.16, 360.0], ["M9", 306.16, 360.0],
  ["M9", 346.16, 360.0], ["M9", 26.16, 400.0], ["M9", 66.16, 400.0], ["M9", 106.16, 400.0], ["M9", 146.16, 400.0],
  ["M9", 186.16, 400.0], ["M9", 226.16, 400.0], ["M9", 266.16, 400.0], ["M9", 306.16, 400.0], ["M9", 346.16, 400.0],
]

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
to = ["u_chan*.fab_rst_n", "u_chan*.ring_rst_n"]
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
depth_derates = "The four aiu_chan instances take no cell derate at this level: the partition's timing views are written with its own 5% early and late derates (10% on its register files) in their min and max arcs, so a second 5% on those arcs would count the same OCV twice, about 30 ps on each side of the request-lane window at the slow corner. Every other cell and net keeps 5%, and the join memories 10%."
