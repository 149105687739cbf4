include = "signoff/ssc_slice_1200.limits.toml"
# Release 1.4's RTL, benches and reference model
design = "$build/metal_eco/designs/ssc_slice.json"

[vars]
build = "build"

[files]
# The patched RTL synthesized again, and the base's layout with spare
# cells reconnected
synth = "$build/metal_eco/ssc_slice/1_synth.v"
def = "$build/metal_eco/ssc_slice/final.def"
gds = "$build/metal_eco/ssc_slice/final.gds"

# KIT UPDATE
# The updated kit's Liberty and extraction rules, written by the kit update
# script, at each of the kit's corners.
[[corner]]
name = "SS"
role = "slow"
lib = ["$build/kit_update/lib/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx = "$build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["$build/kit_update/lib/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx = "$build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["$build/kit_update/lib/asap7sc7p5t_*_FF_nldm_*.lib*"]
rcx = "$build/kit_update/rcx_patterns.rules"

# The cells' LEF without the withdrawn cells, so that a withdrawn cell in
# the layout fails the platform check.
[platform]
lef = ["$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
       "$build/kit_update/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$build/kit_update/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$build/kit_update/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]


# METAL-ONLY ECO
# The signed-off base of the 1.20 GHz grade. Only spare cells change their
# connections, and only on M1 to M4 and V1 to V3.
[frozen]
start = "$build/g1200/ssc_slice/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change on spare cells needs new masks of M1 to M4 and V1 to V3 only"

[[mode]]
name = "func"
sdc = ["constraints/ssc_slice_1200.sdc"]
vars = { ssc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ssc_slice_1200.sdc"]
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
# Derived again for 833 ps from flat timing, in the Constraints note.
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
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# TARGETS
# The specification's, at 833 ps and on the updated kit. Utilization is
# the Specification's count: cells and macros over the core, whose height
# is the die's less the 1.08 um margin at each edge.
[[goal]]
figure = "utilization_spec_pct"
value = "100.0 * (cell_area_um2 + macro_area_um2) / (core_width_um * (die_height_um - 2.16))"
min = 52.0
max = 54.0

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
