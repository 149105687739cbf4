include = "signoff/ssc_top.limits.toml"
design = "designs/ssc_top.json"

[files]
synth = "build/ssc_top/1_synth.v"
def = "build/ssc_top/final.def"
gds = "build/ssc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssc_top.sdc"]
vars = { ssc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ssc_top.sdc"]
vars = { ssc_mode = "shift" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "ssc_slice"
lef = "build/ssc_slice/views/ssc_slice.lef"
gds = "build/ssc_slice/final.gds"
lib = { slow = "build/ssc_slice/views/ssc_slice_SS.lib", typical = "build/ssc_slice/views/ssc_slice_TT.lib", fast = "build/ssc_slice/views/ssc_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement after global placement"

# PORT BUDGETS
# Scan ports keep a fifth of their clock's period in functional timing too.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
