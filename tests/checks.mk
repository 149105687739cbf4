# OWN CHECKS
# Each target runs its script and passes on the script's exit code. The
# benches are rebuilt on every run.
.PHONY: check-lines48 check-latency check-scan-slice check-scan-top

check-lines48:
	@OUT=$(BUILD)/lines48 bash tests/lines/run.sh

check-latency:
	@OUT=$(BUILD)/latency bash tests/latency/run.sh

# The chain list is written with the stitched database that the netlist
# follows from.
check-scan-slice: $(SLICE_DIR)/7_dplace.v
	@OUT=$(BUILD)/scan NETLIST=$(SLICE_DIR)/7_dplace.v CHAINS=$(SLICE_DIR)/6_stitch.chains \
		bash tests/scan/run.sh

# The routed netlists of both levels, as the layout flow leaves them. Like
# the routed design checks, this target builds nothing and fails on a file
# that is missing.
check-scan-top:
	@LEVEL=top OUT=$(BUILD)/scan-top NETLIST=$(TOP_DIR)/final.v CHAINS=$(TOP_DIR)/8_cts.chains \
		SLICE_NETLIST=$(SLICE_DIR)/final.v SLICE_CHAINS=$(SLICE_DIR)/8_cts.chains bash tests/scan/run.sh

help::
	@echo "Own checks:"
	@echo "  check-lines48             workload and sixteen-line interleave of the top bench at LINES = 48"
	@echo "  check-latency             acceptance to staging write, first and second wave, at most 8 edges"
	@echo "  check-scan-slice          scan shift through every chain of $(SLICE_DIR)/7_dplace.v"
	@echo "  check-scan-top            scan shift through all 36 chains of the routed top and its slices"

# The same floorplan check on the routed slice, without the planned growth
.PHONY: check-floorplan-routed
check-floorplan-routed: $(SLICE_DIR)/11_final.odb
	@CHECK_ROUTED=1 $(MAKE) --no-print-directory check-floorplan CHECK_FLOORPLAN_DB=$(SLICE_DIR)/11_final.odb

help::
	@echo "  check-floorplan-routed    the floorplan check on the routed slice"
	@echo "  route-slice, final-slice  the slice's tree and routing, and its final DEF, netlist and GDS"

# ROUTED DESIGN CHECKS
# Flat timing, the SLVT share and the top's floorplan, on the final files as
# they stand. These targets build nothing, and each script fails on a file
# that is missing. PERIOD_PS, LIMIT_PCT and CHANNEL_MAX_UM on the command
# line replace the period, the share limit and the channel bound.
FLAT_TOP_SPEF ?= $(TOP_DIR)/final.spef
FLAT_SLICE_SPEF ?= $(SLICE_DIR)/final.spef

.PHONY: check-flat-timing check-slvt check-floorplan-top

check-flat-timing:
	@OUT=$(BUILD)/flat TIMER=$(LAYOUT_TOOL) SDC=$(CONSTRAINTS)/ssc_top.sdc \
		TOP_NETLIST=$(TOP_DIR)/final.v SLICE_NETLIST=$(SLICE_DIR)/final.v \
		TOP_SPEF='$(FLAT_TOP_SPEF)' SLICE_SPEF='$(FLAT_SLICE_SPEF)' bash tests/flat/run.sh

check-slvt:
	@OUT=$(BUILD)/vt SLICE_DEF=$(SLICE_DIR)/final.def SLICE_NETLIST=$(SLICE_DIR)/final.v \
		TOP_DEF=$(TOP_DIR)/final.def TOP_NETLIST=$(TOP_DIR)/final.v bash tests/vt/run.sh

check-floorplan-top:
	@OUT=$(BUILD)/floorplan_top TIMER=$(LAYOUT_TOOL) CHECK_DB=$(TOP_DIR)/11_final.odb \
		SLICE_LEF=$(SLICE_VIEW_LEF) bash tests/floorplan/run.sh

help::
	@echo "  check-flat-timing         setup and hold of both routed levels flat, func and shift at SS and FF"
	@echo "  check-slvt                SLVT share of the placed cells of each level and of the whole design"
	@echo "  check-floorplan-top       the routed top against its floorplan, pin and layer targets"

# ROUTED DESIGN CHECKS AFTER THE ECO
# The same checks on the kit update ECO's final files, each into its own
# folder under $(ECO_CHECK_DIR). Flat timing and the clock report read the
# ECO's SPEF, extracted with the raised capacitance. The scan chains keep
# the frozen design's order, since the ECO changes no register. Every
# check runs, and the target fails if any of them fails.
ECO_CHECK_DIR = $(BUILD)/eco/checks
ECO_TOP = $(BUILD)/eco/ssc_top
ECO_SLICE = $(BUILD)/eco/ssc_slice

.PHONY: check-eco
check-eco:
	@failed=0; \
	OUT=$(ECO_CHECK_DIR)/flat TIMER=$(LAYOUT_TOOL) SDC=$(CONSTRAINTS)/ssc_top.sdc \
		TOP_NETLIST=$(ECO_TOP)/final.v SLICE_NETLIST=$(ECO_SLICE)/final.v \
		TOP_SPEF=$(ECO_TOP)/final.spef SLICE_SPEF=$(ECO_SLICE)/final.spef bash tests/flat/run.sh || failed=1; \
	OUT=$(ECO_CHECK_DIR)/vt SLICE_DEF=$(ECO_SLICE)/final.def SLICE_NETLIST=$(ECO_SLICE)/final.v \
		TOP_DEF=$(ECO_TOP)/final.def TOP_NETLIST=$(ECO_TOP)/final.v bash tests/vt/run.sh || failed=1; \
	OUT=$(ECO_CHECK_DIR)/floorplan_top TIMER=$(LAYOUT_TOOL) CHECK_DB=$(ECO_TOP)/6_final.odb \
		SLICE_LEF=$(ECO_SLICE)/views/ssc_slice.lef bash tests/floorplan/run.sh || failed=1; \
	CHECK_ROUTED=1 $(MAKE) --no-print-directory check-floorplan CHECK_FLOORPLAN_DB=$(ECO_SLICE)/6_final.odb || failed=1; \
	LEVEL=top OUT=$(ECO_CHECK_DIR)/scan-top NETLIST=$(ECO_TOP)/final.v CHAINS=$(TOP_DIR)/8_cts.chains \
		SLICE_NETLIST=$(ECO_SLICE)/final.v SLICE_CHAINS=$(SLICE_DIR)/8_cts.chains bash tests/scan/run.sh || failed=1; \
	$(MAKE) --no-print-directory clock-report-eco || failed=1; \
	if [ $$failed -ne 0 ]; then echo "FAIL eco checks: see the lines above"; exit 1; fi; \
	echo "PASS eco checks: flat timing, SLVT share, floorplans, scan shift and clock report after the ECO"

.PHONY: clock-report-eco
clock-report-eco:
	$(call clock_report,$(ECO_TOP),$(ECO_SLICE),$(ECO_CHECK_DIR)/clock)

help::
	@echo "  check-eco                 the routed design checks on the kit update ECO's final files"

# CELL COUNTS
# Routed cells by kind at both levels, before and after the ECO, with the
# hold cells grouped by the paths that they pad. Like the routed design
# checks, this target builds nothing and fails on a file that is missing.
CELL_KINDS_DIR = $(BUILD)/cell_kinds
CELL_KINDS_LEFS = $(foreach vt,L SL R,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7_LEF)/fakeregfile_64x64.lef

# $(call cell_kinds,NAME,FOLDER,LEVEL,MORE_LEFS)
define cell_kinds
	@python3 flow/cell_kinds.py $(2)/final.def --synth-counts $(BUILD)/$(3)/1_synth_counts.txt \
		--synth-netlist $(BUILD)/$(3)/1_synth.v --hold-paths $(addprefix --lef ,$(CELL_KINDS_LEFS) $(4)) \
		> $(CELL_KINDS_DIR)/$(1).txt; status=$$?; sed '/^ *cells  *chains/,$$d' $(CELL_KINDS_DIR)/$(1).txt; exit $$status
endef

.PHONY: cell-kinds
cell-kinds:
	@mkdir -p $(CELL_KINDS_DIR)
	$(call cell_kinds,ssc_slice,$(SLICE_DIR),ssc_slice,)
	$(call cell_kinds,ssc_top,$(TOP_DIR),ssc_top,$(SLICE_VIEW_LEF))
	$(call cell_kinds,eco_ssc_slice,$(ECO_SLICE),ssc_slice,)
	$(call cell_kinds,eco_ssc_top,$(ECO_TOP),ssc_top,$(ECO_SLICE)/views/ssc_slice.lef)

help::
	@echo "  cell-kinds                routed cells by kind and hold cells by path, both levels, before and after the ECO"

# HOLD ENDS
# The worst hold ends of the routed top at FF by class, before and after
# the ECO, with the constraints' driving cells and at an ideal input edge.
HOLD_ENDS_DIR = $(BUILD)/hold_ends
HOLD_ENDS ?= 20

# $(call hold_ends,NAME,FOLDER,DATABASE,DRIVERS,KIT)
define hold_ends
	@mkdir -p $(HOLD_ENDS_DIR)
	@$(call layout_env,ssc_top) RESULTS=$(CURDIR)/$(2) HOLD_DB=$(3) HOLD_DRIVERS=$(4) HOLD_ENDS=$(HOLD_ENDS) \
		$(if $(5),KIT_UPDATE=$(CURDIR)/$(5)) REPORT=$(CURDIR)/$(HOLD_ENDS_DIR)/$(1).txt \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) flow/hold_ends.tcl > $(HOLD_ENDS_DIR)/$(1).log 2>&1 \
		|| { tail -n 20 $(HOLD_ENDS_DIR)/$(1).log; exit 1; }
	@cat $(HOLD_ENDS_DIR)/$(1).txt
endef

.PHONY: hold-ends
hold-ends:
	$(call hold_ends,ssc_top,$(TOP_DIR),11_final,1,)
	$(call hold_ends,ssc_top_ideal,$(TOP_DIR),11_final,0,)
	$(call hold_ends,eco_ssc_top,$(ECO_TOP),6_final,1,$(KIT_UPDATE_DIR))
	$(call hold_ends,eco_ssc_top_ideal,$(ECO_TOP),6_final,0,$(KIT_UPDATE_DIR))

help::
	@echo "  hold-ends                 the routed top's worst hold ends at FF by class, before and after the ECO"

# SHIFT ECO CHECKS
# The shift ECO's slice netlist in the kit update ECO's top, which the
# shift ECO leaves as it is. Both chain lists are release 1.1's, since the
# ECO adds no flop. SHIFT_IDLE_TOP_NETLIST, SHIFT_IDLE_SLICE_NETLIST and
# CAPTURE_NETLIST on the command line point the checks at other netlists.
# Neither target builds anything, and each fails on a file that is missing.
SHIFT_IDLE_TOP_NETLIST ?= $(ECO_TOP)/final.v
SHIFT_IDLE_SLICE_NETLIST ?= $(BUILD)/shift_eco/ssc_slice/final.v
CAPTURE_NETLIST ?= $(BUILD)/shift_eco/ssc_slice/final.v
SHIFT_IDLE_DIR ?= $(BUILD)/shift_idle
CAPTURE_DIR ?= $(BUILD)/capture

.PHONY: check-shift-idle check-capture

check-shift-idle:
	@LEVEL=top MACRO_CHECK=idle OUT=$(SHIFT_IDLE_DIR) NETLIST=$(SHIFT_IDLE_TOP_NETLIST) CHAINS=$(TOP_DIR)/8_cts.chains \
		SLICE_NETLIST=$(SHIFT_IDLE_SLICE_NETLIST) SLICE_CHAINS=$(SLICE_DIR)/8_cts.chains bash tests/scan/run.sh

check-capture:
	@OUT=$(CAPTURE_DIR) NETLIST=$(CAPTURE_NETLIST) CHAINS=$(SLICE_DIR)/8_cts.chains bash tests/capture/run.sh

# The same shift on release 1.1's kit-updated netlists must fail on the
# macros alone, with every chain clean
.PHONY: check-shift-idle-before
check-shift-idle-before:
	@LEVEL=top MACRO_CHECK=idle OUT=$(SHIFT_IDLE_DIR)-before NETLIST=$(ECO_TOP)/final.v CHAINS=$(TOP_DIR)/8_cts.chains \
		SLICE_NETLIST=$(ECO_SLICE)/final.v SLICE_CHAINS=$(SLICE_DIR)/8_cts.chains bash tests/scan/run.sh \
		> $(SHIFT_IDLE_DIR)-before.log 2>&1; code=$$?; grep "^macro\|^PASS\|^FAIL" $(SHIFT_IDLE_DIR)-before.log; \
	if [ $$code -eq 1 ] && grep -q "^FAIL scan top: staging macros not idle in the shift" $(SHIFT_IDLE_DIR)-before.log; then \
		echo "PASS shift idle before: release 1.1's netlists fail the idle check as expected"; \
	else echo "FAIL shift idle before: exit $$code, expected the idle failure alone"; exit 1; fi

help::
	@echo "  check-shift-idle          scan shift of all 36 chains with every staging macro held idle"
	@echo "  check-shift-idle-before   the same on release 1.1's kit-updated netlists, which must fail it"
	@echo "  check-capture             one capture edge after each of five slice scan loads, at the staging macros"

# ROUTED DESIGN CHECKS AFTER THE SHIFT ECO
# The kit update ECO's checks on the shift ECO's final files, with the
# shift ECO's constraints for flat timing, and the checks of the change
# itself. Every check runs, and the target fails if any of them fails.
SHIFT_ECO_CHECK_DIR = $(BUILD)/shift_eco/checks
SHIFT_ECO_TOP_FILES = $(BUILD)/shift_eco/ssc_top
SHIFT_ECO_SLICE_FILES = $(BUILD)/shift_eco/ssc_slice

.PHONY: check-shift-eco clock-report-shift-eco
check-shift-eco:
	@failed=0; \
	OUT=$(SHIFT_ECO_CHECK_DIR)/flat TIMER=$(LAYOUT_TOOL) SDC=$(CONSTRAINTS)/ssc_top_shift_eco.sdc \
		TOP_NETLIST=$(SHIFT_ECO_TOP_FILES)/final.v SLICE_NETLIST=$(SHIFT_ECO_SLICE_FILES)/final.v \
		TOP_SPEF=$(SHIFT_ECO_TOP_FILES)/final.spef SLICE_SPEF=$(SHIFT_ECO_SLICE_FILES)/final.spef bash tests/flat/run.sh || failed=1; \
	OUT=$(SHIFT_ECO_CHECK_DIR)/vt SLICE_DEF=$(SHIFT_ECO_SLICE_FILES)/final.def SLICE_NETLIST=$(SHIFT_ECO_SLICE_FILES)/final.v \
		TOP_DEF=$(SHIFT_ECO_TOP_FILES)/final.def TOP_NETLIST=$(SHIFT_ECO_TOP_FILES)/final.v bash tests/vt/run.sh || failed=1; \
	CHECK_ROUTED=1 $(MAKE) --no-print-directory check-floorplan CHECK_FLOORPLAN_DB=$(SHIFT_ECO_SLICE_FILES)/6_final.odb || failed=1; \
	$(MAKE) --no-print-directory clock-report-shift-eco || failed=1; \
	$(MAKE) --no-print-directory check-shift-idle || failed=1; \
	$(MAKE) --no-print-directory check-shift-idle-before || failed=1; \
	$(MAKE) --no-print-directory check-capture || failed=1; \
	$(MAKE) --no-print-directory check-idle-rtl || failed=1; \
	$(MAKE) --no-print-directory check-idle-mutants || failed=1; \
	$(MAKE) --no-print-directory shift-eco-equiv shift-eco-equiv-faults || failed=1; \
	if [ $$failed -ne 0 ]; then echo "FAIL shift eco checks: see the lines above"; exit 1; fi; \
	echo "PASS shift eco checks: flat timing, SLVT share, floorplan, clock report, macros idle in shift and in capture, RTL bench and mutants, equivalence"

clock-report-shift-eco:
	$(call clock_report,$(SHIFT_ECO_TOP_FILES),$(SHIFT_ECO_SLICE_FILES),$(SHIFT_ECO_CHECK_DIR)/clock)

help::
	@echo "  check-shift-eco           the routed design checks and the checks of the change on the shift ECO's final files"

# STAGING MACROS IDLE IN SHIFT, RTL
# Element traffic through the patched RTL's top while scan_en rises and
# falls, with every macro clock pin and enable checked at every edge. The
# patched RTL comes from the shift ECO's rule. The mutants of the new gating
# each run the bench on a scratch copy and must all be killed.
IDLE_DIR = $(BUILD)/idle

.PHONY: check-idle-rtl check-idle-rtl-verilator check-idle-mutants

check-idle-rtl: shift-eco-rtl
	@OUT=$(IDLE_DIR)/patched bash tests/idle/run.sh

check-idle-rtl-verilator: shift-eco-rtl
	@SIM=verilator OUT=$(IDLE_DIR)/verilator bash tests/idle/run.sh

check-idle-mutants: shift-eco-rtl
	@OUT=$(IDLE_DIR)/mutants python3 tests/idle/mutants.py

help::
	@echo "  check-idle-rtl            staging macro clocks and enables against scan_en, patched RTL top"
	@echo "  check-idle-rtl-verilator  the same bench built and run in Verilator"
	@echo "  check-idle-mutants        mutants of the macro wrapper's gating, each must fail the bench"

# SHIFT POWER
# Scan shift power of the whole design at TT and 10 ns, before and after the
# staging macros leave the shift, each from its own netlists' activity. The
# top is release 1.1's kit-updated netlist on both sides. Until the ECO's
# slice is routed, SHIFT_POWER_AFTER_SLICE_NETLIST and _SPEF on the command
# line name a stand-in. Like the routed design checks, this target builds
# nothing and fails on a file that is missing.
SHIFT_POWER_TOP ?= $(BUILD)/eco/ssc_top
SHIFT_POWER_BEFORE_SLICE ?= $(BUILD)/eco/ssc_slice
SHIFT_POWER_AFTER_SLICE_NETLIST ?= $(BUILD)/shift_eco/ssc_slice/final.v
SHIFT_POWER_AFTER_SLICE_SPEF ?= $(BUILD)/shift_eco/ssc_slice/final.spef
SHIFT_POWER_THREADS ?= 4
SHIFT_POWER_OUT ?= $(BUILD)/shift_power

.PHONY: check-shift-power
check-shift-power:
	@OUT=$(SHIFT_POWER_OUT) TIMER=$(LAYOUT_TOOL) THREADS=$(SHIFT_POWER_THREADS) KIT=$(KIT_UPDATE_DIR) SDC=$(CONSTRAINTS)/ssc_top.sdc \
		TOP_CHAINS=$(TOP_DIR)/8_cts.chains SLICE_CHAINS=$(SLICE_DIR)/8_cts.chains \
		BEFORE_TOP_NETLIST=$(SHIFT_POWER_TOP)/final.v BEFORE_TOP_SPEF=$(SHIFT_POWER_TOP)/final.spef \
		BEFORE_SLICE_NETLIST=$(SHIFT_POWER_BEFORE_SLICE)/final.v BEFORE_SLICE_SPEF=$(SHIFT_POWER_BEFORE_SLICE)/final.spef \
		AFTER_TOP_NETLIST=$(SHIFT_POWER_TOP)/final.v AFTER_TOP_SPEF=$(SHIFT_POWER_TOP)/final.spef \
		AFTER_SLICE_NETLIST=$(SHIFT_POWER_AFTER_SLICE_NETLIST) AFTER_SLICE_SPEF=$(SHIFT_POWER_AFTER_SLICE_SPEF) \
		bash tests/shift_power/run.sh

help::
	@echo "  check-shift-power         scan shift power at TT, before and after the staging macros leave the shift"
