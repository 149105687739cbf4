include = "signoff/ssc_slice.limits.toml"
design = "designs/ssc_slice.json"

[files]
synth = "build/ssc_slice/1_synth.v"
def = "build/ssc_slice/final.def"
gds = "build/ssc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssc_slice.sdc"]
vars = { ssc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ssc_slice.sdc"]
vars = { ssc_mode = "shift" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement after global placement"

# PORT BUDGETS
# Derived from the top's pipeline in the Constraints note.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.525]
output_ns = [0.0, 0.525]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
