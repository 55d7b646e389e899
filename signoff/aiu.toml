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
