# SETTLE ECO CHECKS
# The routed design checks on each settle ECO layout, as for the layout it
# starts from, the comparison of endpoint slack against that start, and
# the RTL checks on release 1.5's RTL. Every check runs, and a target
# fails if any of them fails. Like the other routed checks, these targets
# build nothing and fail on a file that is missing.
SETTLE_ECO_CHECK_DIR = $(SETTLE_ECO_DIR)/checks
SETTLE_ECO_RTL_DIR = $(SETTLE_ECO_DIR)/rtl
SETTLE_ECO_BENCH_DIR = $(SETTLE_ECO_DIR)/bench
SETTLE_ECO_METAL_RTL_DIR = $(SETTLE_ECO_DIR)/metal/rtl
SETTLE_ECO_METAL_BENCH_DIR = $(SETTLE_ECO_DIR)/metal/bench

# ENDPOINTS
# Setup at SS and hold at FF of the start against the ECO, timed as the
# metal-only ECO's check times them (tests/metal_eco/endpoints.tcl), with
# the start's port budget reference registers. Endpoints that no changed
# net reaches keep their slack within 2 ps, and every endpoint stays at 0
# or above. The metal-only ECO with the settle edit is compared with the
# metal-only ECO and with the spare base, whose changed nets are both
# edits'. The 943 ps product is timed in its own settings on the updated
# kit.
settle_env_grade = $(call grade_env,ssc_top)
settle_env_product = FLOW_HOME=$(abspath $(GRADE_HOME)) FLOW_DIR=$(CURDIR)/flow PROJECT_DIR=$(CURDIR) LEVEL=ssc_top \
	SDC=$(CURDIR)/constraints/ssc_top.sdc TOOL_HOOKS=$(CURDIR)/tools/layout SSC_MODE=layout

# $(call settle_endpoints,ENV,NAME,LAYOUT,FOLDER,SLICE,CHANGED[,MORE])
define settle_endpoints
	@$(settle_env_$(1)) SLICE_VIEW_DIR=$(abspath $(5)/views) KIT_UPDATE=$(GRADE_KIT_UPDATE) CORNER=$(CORNER_NAME) $(7) \
		ENDPOINTS_DB=$(abspath $(4)/$(if $(filter $(SHIFT_ECO_TOP) $(SETTLE_ECO_TOP),$(4)),6_final,11_final).odb) CHANGED_NETS=$(abspath $(6)) \
		ENDPOINTS_OUT=$(abspath $(SETTLE_ECO_CHECK_DIR)/endpoints/$(2)_$(CORNER_NAME)_$(3).txt) \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) tests/metal_eco/endpoints.tcl \
		> $(SETTLE_ECO_CHECK_DIR)/endpoints/$(2)_$(CORNER_NAME)_$(3).log 2>&1 \
		|| { tail -n 20 $(SETTLE_ECO_CHECK_DIR)/endpoints/$(2)_$(CORNER_NAME)_$(3).log; exit 1; }
endef

# $(call settle_comparison,NAME,ENV,START,START_SLICE,ECO,ECO_SLICE,CHANGED)
define settle_comparison
.PHONY: settle-endpoints-$(1)
settle-endpoints-$(1): ENDPOINTS_FILES = $(SETTLE_ECO_CHECK_DIR)/endpoints/$(1)_$$(CORNER_NAME)
settle-endpoints-$(1):
	@$$(call grade_inputs,settle ECO endpoints,$(7) $(4)/views/ssc_slice.lef $(6)/views/ssc_slice.lef)
	@mkdir -p $(SETTLE_ECO_CHECK_DIR)/endpoints
	$$(call settle_endpoints,$(2),$(1),start,$(3),$(4),$(7))
	$$(call settle_endpoints,$(2),$(1),eco_own,$(5),$(6),$(7))
	$$(call settle_endpoints,$(2),$(1),eco,$(5),$(6),$(7),REFERENCES=$$(abspath $$(ENDPOINTS_FILES)_start.txt.references) \
		ENDPOINTS_SPEF=$$(abspath $$(ENDPOINTS_FILES)_eco_own.txt.spef))
	@echo "$(1) at $$(CORNER_NAME):"
	@python3 tests/metal_eco/compare.py $$(ENDPOINTS_FILES)_start.txt $$(ENDPOINTS_FILES)_eco.txt \
		--own $$(ENDPOINTS_FILES)_eco_own.txt --limit $$(METAL_ECO_SLACK_LIMIT_PS) \
		--out $$(ENDPOINTS_FILES)_changed.txt --references $$(ENDPOINTS_FILES)_references.txt
endef

SETTLE_PRODUCT_CHANGED := $(SETTLE_ECO_TOP)/changed_nets.txt
SETTLE_GRADE_CHANGED := $(SETTLE_ECO_GRADE_TOP)/changed_nets.txt
SETTLE_METAL_CHANGED := $(SETTLE_ECO_METAL_TOP)/changed_nets.txt
SETTLE_METAL_BASE_CHANGED := $(SETTLE_ECO_METAL_TOP)/changed_from_base.txt
$(eval $(call settle_comparison,product,product,$(SHIFT_ECO_TOP),$(SHIFT_ECO_SLICE),$(SETTLE_ECO_TOP),$(SHIFT_ECO_SLICE),$(SETTLE_PRODUCT_CHANGED)))
$(eval $(call settle_comparison,grade,grade,$(GRADE_TOP_DIR),$(GRADE_SLICE_DIR),$(SETTLE_ECO_GRADE_TOP),$(GRADE_SLICE_DIR),$(SETTLE_GRADE_CHANGED)))
$(eval $(call settle_comparison,metal,grade,$(METAL_ECO_TOP_DIR),$(METAL_ECO_SLICE_DIR),$(SETTLE_ECO_METAL_TOP),$(METAL_ECO_SLICE_DIR),$(SETTLE_METAL_CHANGED)))
$(eval $(call settle_comparison,metal_base,grade,$(GRADE_TOP_DIR),$(GRADE_SLICE_DIR),$(SETTLE_ECO_METAL_TOP),$(METAL_ECO_SLICE_DIR),$(SETTLE_METAL_BASE_CHANGED)))

.PHONY: check-settle-eco-endpoints
check-settle-eco-endpoints:
	@failed=0; for comparison in product grade metal metal_base; do for corner in SS FF; do \
		$(MAKE) --no-print-directory settle-endpoints-$$comparison CORNER_NAME=$$corner || failed=1; done; done; \
	exit $$failed

help::
	@echo "Settle ECO checks (release 1.5), into $(SETTLE_ECO_CHECK_DIR):"
	@echo "  check-settle-eco-endpoints endpoint slack of each settle ECO layout against its start, SS setup and FF hold"

# 943 PS PRODUCT
# The shift ECO's routed checks on the new top, with the shift ECO's slice
.PHONY: check-settle-eco-product
check-settle-eco-product:
	@failed=0; \
	OUT=$(SETTLE_ECO_CHECK_DIR)/product/flat TIMER=$(LAYOUT_TOOL) SDC=$(CONSTRAINTS)/ssc_top_shift_eco.sdc \
		TOP_NETLIST=$(SETTLE_ECO_TOP)/final.v SLICE_NETLIST=$(SHIFT_ECO_SLICE)/final.v \
		TOP_SPEF=$(SETTLE_ECO_TOP)/final.spef SLICE_SPEF=$(SHIFT_ECO_SLICE)/final.spef bash tests/flat/run.sh || failed=1; \
	OUT=$(SETTLE_ECO_CHECK_DIR)/product/vt SLICE_DEF=$(SHIFT_ECO_SLICE)/final.def SLICE_NETLIST=$(SHIFT_ECO_SLICE)/final.v \
		TOP_DEF=$(SETTLE_ECO_TOP)/final.def TOP_NETLIST=$(SETTLE_ECO_TOP)/final.v bash tests/vt/run.sh || failed=1; \
	OUT=$(SETTLE_ECO_CHECK_DIR)/product/floorplan_top TIMER=$(LAYOUT_TOOL) CHECK_DB=$(SETTLE_ECO_TOP)/6_final.odb \
		SLICE_LEF=$(SHIFT_ECO_SLICE)/views/ssc_slice.lef bash tests/floorplan/run.sh || failed=1; \
	$(MAKE) --no-print-directory check-shift-idle SHIFT_IDLE_TOP_NETLIST=$(SETTLE_ECO_TOP)/final.v \
		SHIFT_IDLE_DIR=$(SETTLE_ECO_CHECK_DIR)/product/shift_idle || failed=1; \
	$(MAKE) --no-print-directory settle-clock-report-product || failed=1; \
	OUT=$(SETTLE_ECO_CHECK_DIR)/product/reset RTL_DIR=$(SETTLE_ECO_RTL_DIR) BENCH_DIR=$(SETTLE_ECO_BENCH_DIR) \
		bash tests/reset/run.sh || failed=1; \
	OUT=$(SETTLE_ECO_CHECK_DIR)/product/latency RTL_DIR=$(SETTLE_ECO_RTL_DIR) bash tests/latency/run.sh || failed=1; \
	if [ $$failed -ne 0 ]; then echo "FAIL settle ECO checks of the 943 ps product: see the lines above"; exit 1; fi; \
	echo "PASS settle ECO checks of the 943 ps product: flat timing, SLVT share, floorplan, macros idle in shift, clock report, reset and latency"

.PHONY: settle-clock-report-product
settle-clock-report-product:
	$(call clock_report,$(SETTLE_ECO_TOP),$(SHIFT_ECO_SLICE),$(SETTLE_ECO_CHECK_DIR)/product/clock)

# 1.20 GHZ GRADE
# The grade's routed checks on each layout, with the start's chain lists,
# since no edit adds a flop, and the spares that each layout has taken
# $(call settle_grade_checks,NAME,TOP,SLICE,RTL,BENCH,SLICE_SPARES)
define settle_grade_checks
.PHONY: check-settle-eco-$(1)
check-settle-eco-$(1):
	@failed=0; \
	for check in check-grade-flat check-grade-slvt check-grade-floorplan-top grade-clock-report; do \
		$$(MAKE) --no-print-directory $$$$check GRADE_TOP_DIR=$(2) GRADE_SLICE_DIR=$(3) \
			GRADE_CHECK_DIR=$(SETTLE_ECO_CHECK_DIR)/$(1) GRADE_SLICE_LEF=$(3)/views/ssc_slice.lef || failed=1; done; \
	LEVEL=top MACRO_CHECK=idle OUT=$(SETTLE_ECO_CHECK_DIR)/$(1)/shift_idle NETLIST=$(2)/final.v \
		CHAINS=$(GRADE_TOP_DIR)/8_cts.chains SLICE_NETLIST=$(3)/final.v SLICE_CHAINS=$(GRADE_SLICE_DIR)/8_cts.chains \
		bash tests/scan/run.sh || failed=1; \
	mkdir -p $(SETTLE_ECO_CHECK_DIR)/$(1)/spares; \
	cp $(6)/ssc_slice.spares $(SETTLE_ECO_CHECK_DIR)/$(1)/spares/ || failed=1; \
	python3 tests/spares/check.py $(2)/final.def $(GRADE_KIT)/lef/asap7_tech_1x_201209.lef $(GRADE_CELL_LEFS) \
		$(3)/views/ssc_slice.lef $(GRADE_SPARE_GROUPS_ssc_top) --settings flow/settings/ssc_top_$(GRADE).tcl \
		--start $(GRADE_TOP_DIR)/final.def --out $(SETTLE_ECO_CHECK_DIR)/$(1)/spares/ssc_top.spares || failed=1; \
	OUT=$(SETTLE_ECO_CHECK_DIR)/$(1)/reset RTL_DIR=$(4) BENCH_DIR=$(5) PERIOD_NS=$(GRADE_PERIOD_NS) \
		bash tests/reset/run.sh || failed=1; \
	OUT=$(SETTLE_ECO_CHECK_DIR)/$(1)/latency RTL_DIR=$(4) PERIOD_NS=$(GRADE_PERIOD_NS) bash tests/latency/run.sh || failed=1; \
	if [ $$$$failed -ne 0 ]; then echo "FAIL settle ECO checks of $(1): see the lines above"; exit 1; fi; \
	echo "PASS settle ECO checks of $(1): flat timing, SLVT, floorplan, clock, shift, spares, reset and latency"
endef

$(eval $(call settle_grade_checks,grade,$(SETTLE_ECO_GRADE_TOP),$(GRADE_SLICE_DIR),$(SETTLE_ECO_RTL_DIR),$(SETTLE_ECO_BENCH_DIR),$(GRADE_CHECK_DIR)/spares))
$(eval $(call settle_grade_checks,metal,$(SETTLE_ECO_METAL_TOP),$(METAL_ECO_SLICE_DIR),$(SETTLE_ECO_METAL_RTL_DIR),$(SETTLE_ECO_METAL_BENCH_DIR),$(METAL_ECO_CHECK_DIR)/spares))

.PHONY: check-settle-eco
check-settle-eco: settle-eco-rtl
	@failed=0; \
	for check in check-settle-eco-product check-settle-eco-grade check-settle-eco-metal check-settle-eco-endpoints; do \
		$(MAKE) --no-print-directory $$check || failed=1; done; \
	if [ $$failed -ne 0 ]; then echo "FAIL settle ECO checks: see the lines above"; exit 1; fi; \
	echo "PASS settle ECO checks: routed checks of the three layouts, endpoints, reset and latency"

help::
	@echo "  check-settle-eco-product  the 943 ps product's routed checks, reset and latency after the settle ECO"
	@echo "  check-settle-eco-grade, check-settle-eco-metal"
	@echo "                            the grade's routed checks, spares, reset and latency on each settle ECO layout"
	@echo "  check-settle-eco          all of them and the endpoint comparisons"
