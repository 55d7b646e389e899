include = "signoff/aiu_port.limits.toml"
design = "designs/aiu_port.json"

[files]
synth = "build/aiu_port/1_synth/aiu_port.v"
def = "build/aiu_port/8_final.def"
gds = "build/aiu_port/8_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# the top's and the channel partition's memories, for the bench, which runs the whole top around the
# partition
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/aiu_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aiu_port/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location"

[[allow]]
what = "latch"
names = ["scan*_lockup*"]
reason = "lockup latches ahead of each scan output"

[[allow]]
what = "unread_input"
names = ["ret*_ctx[10]", "ret*_ctx[11]"]
reason = "context bits 11 and 10 name the response port, whose valid the top decodes from them, so the partition leaves them unread"

# Budgets at the partition's own pins. The top registers both ends of its
# interface, so each side of a top-to-partition path gets part of the cycle, and
# the response port keeps the crossbar's budgets less the top's port buffers.
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

# The credits come before the returns, whose pattern takes them in too.
[[timing.port]]
name = "ret_credit*"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 10

[[timing.port]]
name = "ret*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "alloc_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "lerr_credit"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 10

[[timing.port]]
name = "lerr_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "record_credit"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "record_*"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 10

[[timing.port]]
name = "free_*"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 10

[[timing.port]]
name = "*_count*"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 10

[[timing.port]]
name = "port_idle"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 10

[[timing.port]]
name = "rsp_ready"
modes = ["func"]
input_ns = [0.0, 0.31]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.34]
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
name = "*clk*"
driver = "BUFx8_ASAP7_75t_R"

# In shift mode the return, allocation, error beat and record credit inputs come from the top's
# scan flops, whose clock-to-output (20 ps at the fast corner after derate) is their least delay.
[[timing.port]]
name = "ret*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "alloc_*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "lerr_valid"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "lerr_tag*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "lerr_write"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "lerr_sector*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "record_credit"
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
from = ["fab_rst_n"]
reason = "asynchronous reset pin into the partition's reset synchronizer"
