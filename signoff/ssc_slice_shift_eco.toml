include = "signoff/ssc_slice.limits.toml"
design = "$build/shift_eco/designs/ssc_slice.json"

[vars]
build = "build"

[files]
# The patched RTL synthesized again, with the kit update's replacements
synth = "$build/shift_eco/ssc_slice/1_synth.v"
def = "$build/shift_eco/ssc_slice/final.def"
gds = "$build/shift_eco/ssc_slice/final.gds"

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

# ECO START
# The kit update ECO's signed-off DEF. The shift ECO adds the staging
# macros' gated enables beside their clock gates, in sites that fill and
# decap cells gave up, and keeps every other cell where it was.
[frozen]
start = "$build/shift_eco/ssc_slice/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the shift ECO adds gates in front of the staging macros' clock gates and enables; the abstract, the placement and the clock tree stay as signed off"

[[mode]]
name = "func"
sdc = ["constraints/ssc_slice.sdc"]
vars = { ssc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ssc_slice_shift_eco.sdc"]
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

# TARGETS
# The kit update asks every target at the higher capacitance. Utilization
# is the Specification's count: cells and macros over the core, whose
# height is the die's less the 1.08 um margin at each edge.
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

# The shift ECO moves and removes no start cell, and adds only the gated
# enables of the nine staging macros.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 46
