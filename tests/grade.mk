# OWN CHECKS OF THE 1.20 GHZ GRADE
# The routed design checks on the grade's files under $(GRADE_DIR), each
# into its own folder under $(GRADE_CHECK_DIR), with the grade's
# constraints and the updated kit. Like the routed design checks, these
# targets build nothing and fail on a file that is missing. The RTL checks
# run release 1.2's patched copy, which shift-eco-rtl writes.
GRADE_CHECK_DIR ?= $(GRADE_DIR)/checks
GRADE_PERIOD_NS = 0.833
GRADE_TOP_SDC = constraints/ssc_top_$(GRADE).sdc
GRADE_KIT_UPDATE = $(abspath $(KIT_UPDATE_DIR))
GRADE_SLICE_LEF = $(GRADE_SLICE_DIR)/views/ssc_slice.lef
GRADE_SESSION = $(GRADE_FLOW)/platform.tcl $(GRADE_KIT)/setRC.tcl

# $(call grade_inputs,CHECK,FILES)
grade_inputs = for file in $(2); do \
	test -s $$file || { echo "FAIL $(1): missing $$file"; exit 1; }; done

# FLAT TIMING
.PHONY: check-grade-flat
check-grade-flat:
	@OUT=$(GRADE_CHECK_DIR)/flat TIMER=$(LAYOUT_TOOL) TIMER_THREADS=$(THREADS) SDC=$(GRADE_TOP_SDC) \
		KIT_UPDATE=$(GRADE_KIT_UPDATE) TOP_NETLIST=$(GRADE_TOP_DIR)/final.v SLICE_NETLIST=$(GRADE_SLICE_DIR)/final.v \
		TOP_SPEF=$(GRADE_TOP_DIR)/final.spef SLICE_SPEF=$(GRADE_SLICE_DIR)/final.spef bash tests/flat/run.sh

# FLAT TIMING AT THE TOP'S CHECKPOINTS
# The top's netlist and estimated wires at one stage, with the slice as
# routed. These are reports: a target fails when a session ends without its
# verdict, not on negative slack, because the layout has not closed timing
# at these stages. At placement the top's clock has no tree yet, so that
# checkpoint is timed with ideal clocks at both levels, as each level is
# timed at its own placement.
# $(call grade_flat_checkpoint,NAME,STAGE,IDEAL)
define grade_flat_checkpoint
.PHONY: grade-flat-$(1)
grade-flat-$(1):
	@$$(call grade_inputs,flat $(1),$$(GRADE_TOP_DIR)/$(2).odb $$(GRADE_SLICE_VIEWS) $$(GRADE_SESSION))
	@rm -rf $$(GRADE_CHECK_DIR)/flat_$(1) && mkdir -p $$(GRADE_CHECK_DIR)/flat_$(1)
	@CHECKPOINT=$(2) CHECKPOINT_OUT=$$(abspath $$(GRADE_CHECK_DIR)/flat_$(1)/$(2)) $$(call grade_env,ssc_top) \
		$$(LAYOUT_TOOL) -exit -no_splash -threads $$(THREADS) flow/flat_checkpoint.tcl \
		> $$(GRADE_CHECK_DIR)/flat_$(1)/checkpoint.log 2>&1 || { tail -n 20 $$(GRADE_CHECK_DIR)/flat_$(1)/checkpoint.log; exit 1; }
	@grep -h "^checkpoint" $$(GRADE_CHECK_DIR)/flat_$(1)/checkpoint.log
	@IDEAL_CLOCKS=$(3) OUT=$$(GRADE_CHECK_DIR)/flat_$(1) TIMER=$$(LAYOUT_TOOL) TIMER_THREADS=$$(THREADS) SDC=$$(GRADE_TOP_SDC) \
		KIT_UPDATE=$$(GRADE_KIT_UPDATE) SLICE_NETLIST=$$(GRADE_SLICE_DIR)/final.v SLICE_SPEF=$$(GRADE_SLICE_DIR)/final.spef \
		TOP_NETLIST=$$(GRADE_CHECK_DIR)/flat_$(1)/$(2)/ssc_top.v TOP_SPEF=$$(GRADE_CHECK_DIR)/flat_$(1)/$(2)/ssc_top.spef \
		bash tests/flat/run.sh > $$(GRADE_CHECK_DIR)/flat_$(1)/flat.log 2>&1; \
		grep -v "^input \|^PASS flat:\|^FAIL flat: negative" $$(GRADE_CHECK_DIR)/flat_$(1)/flat.log; \
		for session in func_SS func_FF shift_SS shift_FF; do \
			grep -q "^verdict " $$(GRADE_CHECK_DIR)/flat_$(1)/$$$$session.txt 2>/dev/null \
				|| { echo "FAIL flat $(1): no verdict from $$$$session"; exit 1; }; done
	@echo "flat $(1): all four sessions timed, reports in $$(GRADE_CHECK_DIR)/flat_$(1)"
endef

$(eval $(call grade_flat_checkpoint,placed,7_dplace,1))
$(eval $(call grade_flat_checkpoint,cts,8_cts,0))
$(eval $(call grade_flat_checkpoint,groute,9_groute,0))

# SLICE PORT BUDGETS
# The outside time of each group of slice ports in flat timing, func at SS
GRADE_BUDGETS_DIR = $(GRADE_CHECK_DIR)/budgets

.PHONY: grade-slice-budgets
grade-slice-budgets:
	@$(call grade_inputs,budgets,$(GRADE_TOP_DIR)/final.v $(GRADE_SLICE_DIR)/final.v \
		$(GRADE_TOP_DIR)/final.spef $(GRADE_SLICE_DIR)/final.spef $(KIT_UPDATE))
	@mkdir -p $(GRADE_BUDGETS_DIR)
	@rm -f $(GRADE_BUDGETS_DIR)/budgets.txt
	@MODE=func CORNER=SS OUT=$(GRADE_BUDGETS_DIR) SDC=$(GRADE_TOP_SDC) KIT_UPDATE=$(GRADE_KIT_UPDATE) \
		TOP_NETLIST=$(GRADE_TOP_DIR)/final.v SLICE_NETLIST=$(GRADE_SLICE_DIR)/final.v \
		TOP_SPEF=$(GRADE_TOP_DIR)/final.spef SLICE_SPEF=$(GRADE_SLICE_DIR)/final.spef \
		BUDGETS_REPORT=$(GRADE_BUDGETS_DIR)/budgets.txt \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) tests/flat/timing.tcl > $(GRADE_BUDGETS_DIR)/budgets.log 2>&1 \
		|| { tail -n 20 $(GRADE_BUDGETS_DIR)/budgets.log; exit 1; }
	@test "$$(grep -c '^outside ' $(GRADE_BUDGETS_DIR)/budgets.txt)" -eq 4 \
		|| { echo "FAIL budgets: no four outside lines in $(GRADE_BUDGETS_DIR)/budgets.txt"; exit 1; }
	@grep "^outside " $(GRADE_BUDGETS_DIR)/budgets.txt

# SLVT SHARE AND FLOORPLANS
.PHONY: check-grade-slvt check-grade-floorplan check-grade-floorplan-top

check-grade-slvt:
	@OUT=$(GRADE_CHECK_DIR)/vt SLICE_DEF=$(GRADE_SLICE_DIR)/final.def SLICE_NETLIST=$(GRADE_SLICE_DIR)/final.v \
		TOP_DEF=$(GRADE_TOP_DIR)/final.def TOP_NETLIST=$(GRADE_TOP_DIR)/final.v bash tests/vt/run.sh

# The slice check reads the settings of both levels from the grade's flow
# copy and holds them to the grade's limits.
check-grade-floorplan:
	@$(call grade_inputs,floorplan,$(GRADE_SLICE_DIR)/11_final.odb $(GRADE_SESSION))
	@mkdir -p $(GRADE_CHECK_DIR)/floorplan
	@CHECK_ROUTED=1 LIMITS_GRADE=$(GRADE) CHECK_DB=$(abspath $(GRADE_SLICE_DIR)/11_final.odb) $(call grade_env,ssc_slice) \
		$(LAYOUT_TOOL) -exit -no_splash flow/check_floorplan.tcl > $(GRADE_CHECK_DIR)/floorplan/check.log 2>&1; \
		status=$$?; grep -v "^read \|ODB-0227\|ODB-0394" $(GRADE_CHECK_DIR)/floorplan/check.log; exit $$status

check-grade-floorplan-top:
	@OUT=$(GRADE_CHECK_DIR)/floorplan_top TIMER=$(LAYOUT_TOOL) CHECK_DB=$(GRADE_TOP_DIR)/11_final.odb \
		SLICE_LEF=$(GRADE_SLICE_LEF) LIMITS=signoff/ssc_top_$(GRADE).limits.toml bash tests/floorplan/run.sh

# CLOCK REPORT
# As clock-report, in a session of the grade, so that the grade's
# constraints and the updated kit are read
GRADE_CLOCK_DIR = $(GRADE_CHECK_DIR)/clock

.PHONY: grade-clock-report
grade-clock-report:
	@$(call grade_inputs,clock report,$(GRADE_TOP_DIR)/final.v $(GRADE_SLICE_DIR)/final.v \
		$(GRADE_TOP_DIR)/final.spef $(GRADE_SLICE_DIR)/final.spef $(GRADE_SESSION))
	@mkdir -p $(GRADE_CLOCK_DIR)
	@rm -f $(GRADE_CLOCK_DIR)/clock_report.txt
	@echo "clock report of the $(GRADE) grade's routed top in $(GRADE_TOP_DIR), flat, at SS"
	@$(call grade_env,ssc_top) TOP_NETLIST=$(abspath $(GRADE_TOP_DIR)/final.v) TOP_SPEF=$(abspath $(GRADE_TOP_DIR)/final.spef) \
		SLICE_NETLIST=$(abspath $(GRADE_SLICE_DIR)/final.v) SLICE_SPEF=$(abspath $(GRADE_SLICE_DIR)/final.spef) CLOCK=clk \
		INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) REPORT=$(abspath $(GRADE_CLOCK_DIR))/clock_report.txt \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) flow/clock_report.tcl > $(GRADE_CLOCK_DIR)/clock_report.log 2>&1; \
		status=$$?; cat $(GRADE_CLOCK_DIR)/clock_report.txt 2>/dev/null || tail -n 20 $(GRADE_CLOCK_DIR)/clock_report.log; \
		grep -q "^verdict: PASS" $(GRADE_CLOCK_DIR)/clock_report.txt 2>/dev/null && [ $$status -eq 0 ]

# STAGING MACROS IDLE IN SHIFT
# All 36 chains of the grade's routed netlists, by the grade's own chain lists
.PHONY: check-grade-shift-idle
check-grade-shift-idle:
	@LEVEL=top MACRO_CHECK=idle OUT=$(GRADE_CHECK_DIR)/shift_idle \
		NETLIST=$(GRADE_TOP_DIR)/final.v CHAINS=$(GRADE_TOP_DIR)/8_cts.chains \
		SLICE_NETLIST=$(GRADE_SLICE_DIR)/final.v SLICE_CHAINS=$(GRADE_SLICE_DIR)/8_cts.chains bash tests/scan/run.sh

# RESET AND LATENCY, RTL
.PHONY: check-grade-reset check-grade-latency

check-grade-reset: shift-eco-rtl
	@OUT=$(GRADE_CHECK_DIR)/reset RTL_DIR=$(SHIFT_ECO_RTL_DIR) PERIOD_NS=$(GRADE_PERIOD_NS) bash tests/reset/run.sh

check-grade-latency: shift-eco-rtl
	@OUT=$(GRADE_CHECK_DIR)/latency RTL_DIR=$(SHIFT_ECO_RTL_DIR) PERIOD_NS=$(GRADE_PERIOD_NS) bash tests/latency/run.sh

# CELL COUNTS
# Routed cells by kind at both levels, with the hold cells grouped by the
# paths that they pad
GRADE_CELL_KINDS_DIR = $(GRADE_CHECK_DIR)/cell_kinds
GRADE_CELL_LEFS = $(foreach vt,L SL R,$(GRADE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(GRADE_KIT)/lef/fakeregfile_64x64.lef

# $(call grade_cell_kinds,LEVEL,MORE_LEFS)
define grade_cell_kinds
	@$(call grade_inputs,cell kinds,$(addprefix $(GRADE_DIR)/$(1)/,final.def 1_synth_counts.txt 1_synth.v) \
		$(GRADE_CELL_LEFS) $(2))
	@python3 flow/cell_kinds.py $(GRADE_DIR)/$(1)/final.def --synth-counts $(GRADE_DIR)/$(1)/1_synth_counts.txt \
		--synth-netlist $(GRADE_DIR)/$(1)/1_synth.v --hold-paths $(addprefix --lef ,$(GRADE_CELL_LEFS) $(2)) \
		> $(GRADE_CELL_KINDS_DIR)/$(1).txt; status=$$?; sed '/^ *cells  *chains/,$$d' $(GRADE_CELL_KINDS_DIR)/$(1).txt; exit $$status
endef

.PHONY: grade-cell-kinds
grade-cell-kinds:
	@mkdir -p $(GRADE_CELL_KINDS_DIR)
	$(call grade_cell_kinds,ssc_slice,)
	$(call grade_cell_kinds,ssc_top,$(GRADE_SLICE_LEF))

# SETUP PATHS
# The five worst setup paths at SS in func, each level on its routed
# database and flat, into the setup paths table of flow/paths.mk
grade-setup-paths: SETUP_PATHS_DIR = $(GRADE_CHECK_DIR)/setup_paths

# $(call grade_setup_paths_level,LEVEL,MORE_FILES[,LAYOUT_DIR,SLICE_VIEW_DIR])
# The layout folder defaults to the grade's own, the slice views to the
# grade slice's.
define grade_setup_paths_level
	@rm -f $(SETUP_PATHS_OUT)/$(1).txt
	@echo "setup paths of the $(GRADE) grade's $(1) in $(or $(3),$(GRADE_DIR)/$(1))"
	@$(call grade_inputs,setup paths,$(addprefix $(or $(3),$(GRADE_DIR)/$(1))/,11_final.odb final.spef) $(KIT_UPDATE) $(GRADE_SESSION) $(2))
	@$(call grade_env,$(1)) RESULTS=$(abspath $(or $(3),$(GRADE_DIR)/$(1))) SLICE_VIEW_DIR=$(abspath $(or $(4),$(GRADE_SLICE_DIR)/views)) \
		KIT_UPDATE=$(GRADE_KIT_UPDATE) PATHS_DB=11_final PATHS_REPORT=$(SETUP_PATHS_OUT)/$(1).txt \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) flow/setup_paths.tcl > $(SETUP_PATHS_OUT)/$(1).log 2>&1 \
		|| { tail -n 20 $(SETUP_PATHS_OUT)/$(1).log; exit 1; }
	$(call paths_table,$(1))
endef

.PHONY: grade-setup-paths
grade-setup-paths:
	@mkdir -p $(SETUP_PATHS_OUT)
	$(call grade_setup_paths_level,ssc_slice,)
	$(call grade_setup_paths_level,ssc_top,$(GRADE_SLICE_VIEWS))
	@rm -f $(SETUP_PATHS_OUT)/flat.txt
	@echo "setup paths of the $(GRADE) grade, flat"
	@$(call grade_inputs,setup paths,$(addprefix $(GRADE_TOP_DIR)/final.,v spef) $(addprefix $(GRADE_SLICE_DIR)/final.,v spef) $(KIT_UPDATE))
	@MODE=func CORNER=SS OUT=$(SETUP_PATHS_OUT) SDC=$(abspath $(GRADE_TOP_SDC)) KIT_UPDATE=$(GRADE_KIT_UPDATE) \
		TOP_NETLIST=$(abspath $(GRADE_TOP_DIR)/final.v) SLICE_NETLIST=$(abspath $(GRADE_SLICE_DIR)/final.v) \
		TOP_SPEF=$(abspath $(GRADE_TOP_DIR)/final.spef) SLICE_SPEF=$(abspath $(GRADE_SLICE_DIR)/final.spef) \
		PATHS_REPORT=$(SETUP_PATHS_OUT)/flat.txt \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) tests/flat/timing.tcl > $(SETUP_PATHS_OUT)/flat.log 2>&1 \
		|| { tail -n 20 $(SETUP_PATHS_OUT)/flat.log; exit 1; }
	$(call paths_table,flat)

# The same tables after the metal-only ECO, each level on the ECO's routed
# database with the ECO slice's views, and flat on the ECO's netlists
.PHONY: metal-eco-setup-paths
metal-eco-setup-paths: SETUP_PATHS_DIR = $(METAL_ECO_CHECK_DIR)/setup_paths
metal-eco-setup-paths:
	@mkdir -p $(SETUP_PATHS_OUT)
	$(call grade_setup_paths_level,ssc_slice,,$(METAL_ECO_SLICE_DIR),$(METAL_ECO_SLICE_DIR)/views)
	$(call grade_setup_paths_level,ssc_top,$(METAL_ECO_SLICE_VIEWS),$(METAL_ECO_TOP_DIR),$(METAL_ECO_SLICE_DIR)/views)
	@rm -f $(SETUP_PATHS_OUT)/flat.txt
	@echo "setup paths of the metal-only ECO, flat"
	@$(call grade_inputs,setup paths,$(addprefix $(METAL_ECO_TOP_DIR)/final.,v spef) $(addprefix $(METAL_ECO_SLICE_DIR)/final.,v spef) $(KIT_UPDATE))
	@MODE=func CORNER=SS OUT=$(SETUP_PATHS_OUT) SDC=$(abspath $(GRADE_TOP_SDC)) KIT_UPDATE=$(GRADE_KIT_UPDATE) \
		TOP_NETLIST=$(abspath $(METAL_ECO_TOP_DIR)/final.v) SLICE_NETLIST=$(abspath $(METAL_ECO_SLICE_DIR)/final.v) \
		TOP_SPEF=$(abspath $(METAL_ECO_TOP_DIR)/final.spef) SLICE_SPEF=$(abspath $(METAL_ECO_SLICE_DIR)/final.spef) \
		PATHS_REPORT=$(SETUP_PATHS_OUT)/flat.txt \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) tests/flat/timing.tcl > $(SETUP_PATHS_OUT)/flat.log 2>&1 \
		|| { tail -n 20 $(SETUP_PATHS_OUT)/flat.log; exit 1; }
	$(call paths_table,flat)

# SPARE CELLS
# Groups, coverage, ties and chains of the spare cells at both levels, and
# the spare list that the hand-off set carries
GRADE_SPARES_DIR = $(GRADE_CHECK_DIR)/spares
GRADE_SPARE_GROUPS_ssc_slice = --radius 20 --groups 28
GRADE_SPARE_GROUPS_ssc_top = --radius 30 --groups 38 --without-flop 18

# $(call grade_spares,LEVEL,MORE_LEFS)
define grade_spares
	@$(call grade_inputs,spare cells,$(GRADE_DIR)/$(1)/final.def $(GRADE_KIT)/lef/asap7_tech_1x_201209.lef $(GRADE_CELL_LEFS) $(2))
	@echo "spare cells of $(1)"
	@python3 tests/spares/check.py $(GRADE_DIR)/$(1)/final.def $(GRADE_KIT)/lef/asap7_tech_1x_201209.lef \
		$(GRADE_CELL_LEFS) $(2) $(GRADE_SPARE_GROUPS_$(1)) --settings flow/settings/$(1)_$(GRADE).tcl \
		--out $(GRADE_SPARES_DIR)/$(1).spares
endef

.PHONY: check-grade-spares
check-grade-spares:
	@mkdir -p $(GRADE_SPARES_DIR)
	$(call grade_spares,ssc_slice,)
	$(call grade_spares,ssc_top,$(GRADE_SLICE_LEF))

# ALL CHECKS OF THE GRADE
# Every check runs, and the target fails if any of them fails. The pin
# checks are pointed at $(GRADE_DIR) and write under $(GRADE_CHECK_DIR).
GRADE_PINS = GRADE_PINS_DIR=$(GRADE_CHECK_DIR)/pins \
	GRADE_PINS_TOP_DEF=$(GRADE_TOP_DIR)/final.def GRADE_PINS_SLICE_DEF=$(GRADE_SLICE_DIR)/final.def

.PHONY: check-grade
check-grade:
	@failed=0; \
	for check in check-grade-flat check-grade-slvt check-grade-floorplan check-grade-floorplan-top grade-clock-report \
		check-grade-shift-idle check-grade-reset check-grade-latency check-grade-pins-top check-grade-pins-slice \
		check-grade-spares; do \
		$(MAKE) --no-print-directory $$check $(GRADE_PINS) || failed=1; done; \
	if [ $$failed -ne 0 ]; then echo "FAIL grade checks: see the lines above"; exit 1; fi; \
	echo "PASS grade checks: flat timing, SLVT share, floorplans, clock report, macros idle in shift, reset, latency, pins and spares"

help::
	@echo "Own checks of the 1.20 GHz grade, on its files in $(GRADE_DIR), into $(GRADE_CHECK_DIR):"
	@echo "  check-grade-flat          setup and hold of both routed levels flat, func and shift at SS and FF"
	@echo "  grade-flat-placed, grade-flat-cts, grade-flat-groute"
	@echo "                            flat timing at the top's placement, tree and global route, slice as routed"
	@echo "  grade-slice-budgets       outside time of each group of slice ports in flat timing"
	@echo "  check-grade-slvt          SLVT share of the placed cells of each level and of the whole design"
	@echo "  check-grade-floorplan     the floorplan check on the routed slice, under the grade's settings and limits"
	@echo "  check-grade-floorplan-top the routed top against its floorplan, pin and layer targets"
	@echo "  grade-clock-report        insertion and skew of clk over both levels, flat, on the routed top"
	@echo "  check-grade-shift-idle    scan shift of all 36 chains with every staging macro held idle"
	@echo "  check-grade-reset         the four-state reset runs on release 1.2's RTL at $(GRADE_PERIOD_NS) ns"
	@echo "  check-grade-latency       acceptance to staging write on release 1.2's RTL at $(GRADE_PERIOD_NS) ns"
	@echo "  grade-cell-kinds          routed cells by kind and hold cells by path, both levels"
	@echo "  grade-setup-paths         the five worst setup paths, each level and flat"
	@echo "  metal-eco-setup-paths     the same after the metal-only ECO"
	@echo "  check-grade-spares        spare groups, their distance to every cell, ties and chains, and the spare lists"
	@echo "  check-grade               flat timing, SLVT, floorplans, clock, shift, reset, latency, pins and spares"

# METAL-ONLY ECO CHECKS
# Endpoint slack of the base against the ECO at each level, setup at SS
# and hold at FF: endpoints that no changed net reaches keep their slack
# within 2 ps, and every endpoint stays at 0 or above. The ECO is timed
# with the base's port budget reference registers, and once more with its
# own, whose moves are listed only.
METAL_ECO_CHECK_DIR = $(METAL_ECO_DIR)/checks
METAL_ECO_SLACK_LIMIT_PS = 2.0

# $(call metal_eco_endpoints,LEVEL,CORNER,LAYOUT,FOLDER,VIEWS[,MORE])
define metal_eco_endpoints
	@$(call grade_env,$(1)) SLICE_VIEW_DIR=$(abspath $(5)) KIT_UPDATE=$(GRADE_KIT_UPDATE) CORNER=$(2) $(6) \
		ENDPOINTS_DB=$(abspath $(4)/11_final.odb) \
		CHANGED_NETS=$(abspath $(METAL_ECO_DIR)/$(1)/changed_nets.txt) \
		ENDPOINTS_OUT=$(abspath $(METAL_ECO_CHECK_DIR)/endpoints/$(1)_$(2)_$(3).txt) \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) tests/metal_eco/endpoints.tcl \
		> $(METAL_ECO_CHECK_DIR)/endpoints/$(1)_$(2)_$(3).log 2>&1 \
		|| { tail -n 20 $(METAL_ECO_CHECK_DIR)/endpoints/$(1)_$(2)_$(3).log; exit 1; }
endef

.PHONY: check-metal-eco-endpoints
check-metal-eco-endpoints:
	@$(call grade_inputs,metal-only ECO endpoints,$(foreach level,$(LAYOUT_LEVELS),$(addprefix $(GRADE_DIR)/$(level)/,11_final.odb final.spef) \
		$(addprefix $(METAL_ECO_DIR)/$(level)/,11_final.odb final.spef changed_nets.txt)) $(GRADE_SLICE_VIEWS) $(METAL_ECO_SLICE_VIEWS))
	@mkdir -p $(METAL_ECO_CHECK_DIR)/endpoints
	@failed=0; for level in $(LAYOUT_LEVELS); do for corner in SS FF; do \
		$(MAKE) --no-print-directory metal-eco-endpoints-one LEVEL_NAME=$$level CORNER_NAME=$$corner || failed=1; done; done; \
	exit $$failed

.PHONY: metal-eco-endpoints-one
metal-eco-endpoints-one: ENDPOINTS_FILES = $(METAL_ECO_CHECK_DIR)/endpoints/$(LEVEL_NAME)_$(CORNER_NAME)
metal-eco-endpoints-one: ENDPOINTS_BASE_REFERENCES = REFERENCES=$(abspath $(ENDPOINTS_FILES)_base.txt.references) \
	ENDPOINTS_SPEF=$(abspath $(ENDPOINTS_FILES)_eco_own.txt.spef)
metal-eco-endpoints-one:
	$(call metal_eco_endpoints,$(LEVEL_NAME),$(CORNER_NAME),base,$(GRADE_DIR)/$(LEVEL_NAME),$(GRADE_SLICE_DIR)/views)
	$(call metal_eco_endpoints,$(LEVEL_NAME),$(CORNER_NAME),eco_own,$(METAL_ECO_DIR)/$(LEVEL_NAME),$(METAL_ECO_SLICE_DIR)/views)
	$(call metal_eco_endpoints,$(LEVEL_NAME),$(CORNER_NAME),eco,$(METAL_ECO_DIR)/$(LEVEL_NAME),$(METAL_ECO_SLICE_DIR)/views,$(ENDPOINTS_BASE_REFERENCES))
	@echo "$(LEVEL_NAME) at $(CORNER_NAME):"
	@python3 tests/metal_eco/compare.py $(ENDPOINTS_FILES)_base.txt $(ENDPOINTS_FILES)_eco.txt \
		--own $(ENDPOINTS_FILES)_eco_own.txt --limit $(METAL_ECO_SLACK_LIMIT_PS) \
		--out $(ENDPOINTS_FILES)_changed.txt --references $(ENDPOINTS_FILES)_references.txt

help::
	@echo "  check-metal-eco-endpoints endpoint slack of each level's base against its metal-only ECO, SS setup and FF hold"

# The grade's routed checks on the ECO's files, with the base's chain lists,
# since the ECO leaves every chain as it is, and the RTL checks on release
# 1.4's RTL. The spare check lists the spares that the ECO took.
METAL_ECO_AS_GRADE = GRADE_TOP_DIR=$(METAL_ECO_TOP_DIR) GRADE_SLICE_DIR=$(METAL_ECO_SLICE_DIR) \
	GRADE_CHECK_DIR=$(METAL_ECO_CHECK_DIR) GRADE_SLICE_LEF=$(METAL_ECO_SLICE_DIR)/views/ssc_slice.lef

.PHONY: check-metal-eco-shift-idle check-metal-eco-spares check-metal-eco
check-metal-eco-shift-idle:
	@LEVEL=top MACRO_CHECK=idle OUT=$(METAL_ECO_CHECK_DIR)/shift_idle \
		NETLIST=$(METAL_ECO_TOP_DIR)/final.v CHAINS=$(GRADE_TOP_DIR)/8_cts.chains \
		SLICE_NETLIST=$(METAL_ECO_SLICE_DIR)/final.v SLICE_CHAINS=$(GRADE_SLICE_DIR)/8_cts.chains bash tests/scan/run.sh

# $(call metal_eco_spares,LEVEL,MORE_LEFS)
define metal_eco_spares
	@$(call grade_inputs,spare cells,$(METAL_ECO_DIR)/$(1)/final.def $(GRADE_DIR)/$(1)/final.def $(GRADE_CELL_LEFS) $(2))
	@echo "spare cells of $(1) after the metal-only ECO"
	@python3 tests/spares/check.py $(METAL_ECO_DIR)/$(1)/final.def $(GRADE_KIT)/lef/asap7_tech_1x_201209.lef \
		$(GRADE_CELL_LEFS) $(2) $(GRADE_SPARE_GROUPS_$(1)) --settings flow/settings/$(1)_$(GRADE).tcl \
		--start $(GRADE_DIR)/$(1)/final.def --out $(METAL_ECO_CHECK_DIR)/spares/$(1).spares
endef

check-metal-eco-spares:
	@mkdir -p $(METAL_ECO_CHECK_DIR)/spares
	$(call metal_eco_spares,ssc_slice,)
	$(call metal_eco_spares,ssc_top,$(METAL_ECO_SLICE_DIR)/views/ssc_slice.lef)

check-metal-eco: metal-eco-rtl
	@failed=0; \
	for check in check-grade-flat check-grade-slvt check-grade-floorplan check-grade-floorplan-top grade-clock-report; do \
		$(MAKE) --no-print-directory $$check $(METAL_ECO_AS_GRADE) || failed=1; done; \
	for check in check-metal-eco-shift-idle check-metal-eco-spares check-metal-eco-endpoints; do \
		$(MAKE) --no-print-directory $$check || failed=1; done; \
	OUT=$(METAL_ECO_CHECK_DIR)/reset RTL_DIR=$(METAL_ECO_RTL_DIR) BENCH_DIR=$(METAL_ECO_BENCH_DIR) PERIOD_NS=$(GRADE_PERIOD_NS) \
		bash tests/reset/run.sh || failed=1; \
	OUT=$(METAL_ECO_CHECK_DIR)/latency RTL_DIR=$(METAL_ECO_RTL_DIR) PERIOD_NS=$(GRADE_PERIOD_NS) bash tests/latency/run.sh || failed=1; \
	if [ $$failed -ne 0 ]; then echo "FAIL metal-only ECO checks: see the lines above"; exit 1; fi; \
	echo "PASS metal-only ECO checks: flat timing, SLVT, floorplans, clock, shift, spares, endpoints, reset and latency"

help::
	@echo "  check-metal-eco           the grade's routed checks on the ECO's files, endpoints, spares used, reset and latency"
