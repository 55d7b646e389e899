include = "signoff/aiu_chan.limits.toml"
design = "designs/aiu_chan.json"

[files]
synth = "build/aiu_chan/1_synth/aiu_chan.v"
def = "build/aiu_chan/8_final.def"
gds = "build/aiu_chan/8_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# the top's memories, for the bench, which runs the whole top around the partition
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/aiu_chan/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aiu_chan/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location"

[[allow]]
what = "latch"
names = ["scan*_lockup*"]
reason = "lockup latches where a scan chain changes clock tree and ahead of each scan output"

[[allow]]
what = "unread_input"
names = ["rx_data7[32]", "rx_data7[33]", "rx_data7[34]"]
reason = "return lane 7 carries flit bits 287 to 284, which the link format leaves at zero; only bit 287 is read, as the locked bit of training flits"

# Budgets at the partition's own pins. The top registers both ends of its
# interface, so each side of a top-to-partition path gets part of the cycle.
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0, 50]
load_ff = 10

[[timing.port]]
name = "cq_credit*"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 10

[[timing.port]]
name = "cq*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cr_credit*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cr_*"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 10

[[timing.port]]
name = "chan_idle"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 10

# The scan chains pass through in functional mode too, with the top interface's budget.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 10

[[timing.port]]
name = "tx_*"
load_ff = 15

[[timing.port]]
name = "rx_data*"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*clk*"
driver = "BUFx8_ASAP7_75t_R"

# In shift mode the command, credit and ring inputs come from the top's scan flops, whose
# clock-to-output (20 ps at the fast corner after derate) is their least delay.
[[timing.port]]
name = "cq0_*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "cq1_*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "cr_credit*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.g_lane[*].u_lane.write_gray"]
gated_by = ["u_rx.g_lane[*].u_lane.read_rst"]
reason = "each return lane's FIFO write pointer in Gray code, one bit changing a write, into two-stage synchronizers in fclk, which the read side's reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_rx.g_lane[*].u_lane.entries"]
reason = "elastic FIFO words, read in fclk only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.g_lane[*].u_lane.reset_request", "u_rx.g_lane[*].u_lane.u_request_sync.stage2"]
reason = "a lane's reset request into its rx domain and the acknowledgement back into fclk, each a level held until answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snap_request", "u_ring.snap_acknowledge"]
reason = "the ring node's snapshot request into fclk and its acknowledgement back into ring_clk, four-phase levels"

[[crossing]]
scheme = "qualified"
from = ["u_ring.fclk_value", "u_ring.snap_address"]
reason = "snapshot data and address, held stable from request to acknowledgement and taken only after the synchronized handshake"

[[crossing]]
scheme = "static"
from = ["chan_id"]
reason = "tied at the top to the partition's channel number"
