# SETTLE ECO RTL
# Release 1.5 holds the input stage after a core reset until the error
# sender has settled. The change is eco/error_settle.patch on the top only,
# and it applies exactly to release 1.2's RTL (the 943 ps product and the
# 1.20 GHz grade's spare base) and to release 1.4's (the grade's metal-only
# ECO). Each gets its own patched copy, and the slices stay as they are.
SETTLE_ECO_DIR ?= $(BUILD)/settle_eco
SETTLE_METAL_DIR := $(SETTLE_ECO_DIR)/metal
SETTLE_PATCH := eco/error_settle.patch
SETTLE_BENCH_PATCH := eco/error_settle_bench.patch
SETTLE_LOST_BENCH_PATCH := eco/error_settle_lost_bench.patch
# The runs lists are the bases': the bench patches add the error cases after
# a core reset to the run reset_core.
SETTLE_RUNS := tests/cases/ssc_top_runs.txt
SETTLE_METAL_RUNS := tests/cases/ssc_top_metal_eco_runs.txt
SETTLE_RTL_DIR := $(SETTLE_ECO_DIR)/rtl
SETTLE_BENCH_DIR := $(SETTLE_ECO_DIR)/bench
SETTLE_METAL_RTL_DIR := $(SETTLE_METAL_DIR)/rtl
SETTLE_METAL_BENCH_DIR := $(SETTLE_METAL_DIR)/bench
SETTLE_TOP_RTL := $(patsubst rtl/%,$(SETTLE_RTL_DIR)/%,$(TOP_RTL))
SETTLE_METAL_TOP_RTL := $(patsubst rtl/%,$(SETTLE_METAL_RTL_DIR)/%,$(TOP_RTL))
SETTLE_BENCH_SOURCES := tb/ssc_slice_tb.sv tb/ssc_top_tb.sv model/ssc_ref_pkg.sv

# Release 1.4's bench takes a variant of the bench patch, because the plain
# patch is written against the locked bench.
SETTLE_METAL_BENCH_PATCH := $(SETTLE_LOST_BENCH_PATCH)

# PATCHED RTL
# $(call settle_rtl,FOLDER,BASE_RTL)
define settle_rtl
$(1)/rtl/patched: $(1)/rtl/rtl.sig
	@rm -rf $(1)/patch && mkdir -p $(1)/patch/rtl $(1)/rtl
	@cp $(2)/*.sv $(1)/patch/rtl/
	@$$(call apply_patch,$(1)/patch,$(SETTLE_PATCH))
	@for file in $(1)/patch/rtl/*.sv; do cmp -s $$$$file $(1)/rtl/$$$$(basename $$$$file) || cp $$$$file $(1)/rtl/; done
	@echo "release 1.5 RTL in $(1)/rtl: $$$$(grep -c '^patching' $(1)/patch.log) files patched"
	@touch $$@
endef

$(SETTLE_RTL_DIR)/rtl.sig: $(SHIFT_ECO_RTL_DIR)/patched FORCE
	$(call signature,$(wildcard rtl/*.sv) $(SHIFT_ECO_PATCH) $(SETTLE_PATCH),)

$(SETTLE_METAL_RTL_DIR)/rtl.sig: $(METAL_ECO_RTL_DIR)/patched FORCE
	$(call signature,$(wildcard rtl/*.sv) $(SHIFT_ECO_PATCH) $(METAL_ECO_PATCH) $(SETTLE_PATCH),)

$(eval $(call settle_rtl,$(SETTLE_ECO_DIR),$(SHIFT_ECO_RTL_DIR)))
$(eval $(call settle_rtl,$(SETTLE_METAL_DIR),$(METAL_ECO_RTL_DIR)))

# PATCHED BENCHES AND REFERENCE MODEL
# $(call settle_bench,FOLDER,BASE,PATCH)
define settle_bench
$(1)/patched: $(1)/bench.sig
	@rm -rf $(1)_patch && mkdir -p $(1)_patch/tb $(1)_patch/model $(1)/tb $(1)/model
	@for file in $(SETTLE_BENCH_SOURCES); do cp $(2)/$$$$file $(1)_patch/$$$$file; done
	@$$(call apply_patch,$(1)_patch,$(3))
	@for file in $(SETTLE_BENCH_SOURCES); do \
		cmp -s $(1)_patch/$$$$file $(1)/$$$$file || cp $(1)_patch/$$$$file $(1)/$$$$file; done
	@echo "release 1.5 benches in $(1) with $(3)"
	@touch $$@
endef

$(SETTLE_BENCH_DIR)/bench.sig: FORCE
	$(call signature,$(SETTLE_BENCH_SOURCES) $(SETTLE_BENCH_PATCH),patch=$(SETTLE_BENCH_PATCH))

$(SETTLE_METAL_BENCH_DIR)/bench.sig: $(METAL_ECO_BENCH_DIR)/patched FORCE
	$(call signature,$(SETTLE_BENCH_SOURCES) $(METAL_ECO_BENCH_PATCH) $(SETTLE_METAL_BENCH_PATCH),\
		patch=$(SETTLE_METAL_BENCH_PATCH))

$(eval $(call settle_bench,$(SETTLE_BENCH_DIR),.,$(SETTLE_BENCH_PATCH)))
$(eval $(call settle_bench,$(SETTLE_METAL_BENCH_DIR),$(METAL_ECO_BENCH_DIR),$(SETTLE_METAL_BENCH_PATCH)))

# DESIGN DESCRIPTIONS
# The 943 ps product and the grade's spare base read one RTL copy and one
# bench. The grade's metal-only ECO reads release 1.4's with the fix.
SETTLE_DESIGNS := $(SETTLE_ECO_DIR)/designs/ssc_top.json $(SETTLE_ECO_DIR)/g$(GRADE)/designs/ssc_top.json \
	$(SETTLE_METAL_DIR)/designs/ssc_top.json

# $(call settle_design,OUT,PERIOD,SDC,RTL,BENCH,RUNS)
define settle_design
$(1): designs/ssc_top.json flow/shift_eco_design.py $(3) $(6) $(4)/patched $(5)/patched
	@mkdir -p $$(@D)
	@python3 flow/shift_eco_design.py --design $$< --rtl $(4) --clock clk=$(2) --sdc $(3) --bench $(5) \
		--runs $(6) --out $$@
endef

$(eval $(call settle_design,$(SETTLE_ECO_DIR)/designs/ssc_top.json,0.943,constraints/ssc_top.sdc,$(SETTLE_RTL_DIR),$(SETTLE_BENCH_DIR),$(SETTLE_RUNS)))
$(eval $(call settle_design,$(SETTLE_ECO_DIR)/g$(GRADE)/designs/ssc_top.json,0.833,constraints/ssc_top_$(GRADE).sdc,$(SETTLE_RTL_DIR),$(SETTLE_BENCH_DIR),$(SETTLE_RUNS)))
$(eval $(call settle_design,$(SETTLE_METAL_DIR)/designs/ssc_top.json,0.833,constraints/ssc_top_$(GRADE).sdc,$(SETTLE_METAL_RTL_DIR),$(SETTLE_METAL_BENCH_DIR),$(SETTLE_METAL_RUNS)))

.PHONY: settle-eco-rtl
settle-eco-rtl: $(SETTLE_RTL_DIR)/patched $(SETTLE_METAL_RTL_DIR)/patched $(SETTLE_BENCH_DIR)/patched \
	$(SETTLE_METAL_BENCH_DIR)/patched $(SETTLE_DESIGNS)

help::
	@echo "Settle ECO RTL and synthesis (release 1.5):"
	@echo "  settle-eco-rtl            release 1.5's RTL and benches on releases 1.2 and 1.4, and the top's"
	@echo "                            design descriptions, in $(SETTLE_ECO_DIR)"

# SYNTHESIS OF THE PATCHED TOP
# Each base's sign-off proves its ECO netlist against release 1.5's top
# synthesized as that base's top was, on the same slice views.

# 943 ps product
# Release 1.1's synthesis on release 1.1's slice views, then the kit
# update's replacements on the ECO slice's views, as for the netlist of the
# kit update and shift ECOs.
SETTLE_TOP_DIR := $(SETTLE_ECO_DIR)/ssc_top
SETTLE_SYNTH_DIR := $(SETTLE_TOP_DIR)/synth
$(eval $(call synthesis_stage,ssc_top,$(SETTLE_SYNTH_DIR),normal,$(SETTLE_TOP_RTL),$(TOP_VIEWS)))
$(SETTLE_SYNTH_DIR)/1_synth.sig: $(SETTLE_RTL_DIR)/patched

$(SETTLE_TOP_DIR)/1_synth.sig: $(SETTLE_SYNTH_DIR)/1_synth.v $(ECO_SLICE_VIEWS) $(KIT_UPDATE) FORCE
	$(call signature,$(SETTLE_SYNTH_DIR)/1_synth.v $(ECO_SLICE_VIEWS) flow/eco_netlist.tcl $(ECO_COMMON) \
		flow/settings/ssc_top.tcl,level=ssc_top release=1.5 $(TOOL_VERSIONS))

$(SETTLE_TOP_DIR)/1_synth.v: $(SETTLE_TOP_DIR)/1_synth.sig
	@rm -f $@
	@echo "release 1.5: ssc_top netlist on the updated kit"
	@$(call eco_env,ssc_top) NETLIST=$(abspath $(SETTLE_SYNTH_DIR)/1_synth.v) RESULTS=$(abspath $(SETTLE_TOP_DIR)) \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) flow/eco_netlist.tcl > $(SETTLE_TOP_DIR)/1_synth.log 2>&1 \
		|| { tail -n 30 $(SETTLE_TOP_DIR)/1_synth.log; exit 1; }
	@grep -h "^report: start" $(SETTLE_TOP_DIR)/1_synth.log
	@test -s $@

# 1.20 GHz base and metal-only ECO
# $(call settle_synthesis,FOLDER,RTL_FOLDER,RTL,VIEWS)
define settle_synthesis
$(1)/1_synth.sig: $(filter $(BUILD)/%,$(4)) $(2)/patched FORCE
	$$(call signature,$(3) constraints/ssc_top_$(GRADE).sdc $(SYNTH_SCRIPT) tools/tools.mk $(PORT_HELPER) $(4) $(SYNTH_KIT),\
		grade=$(GRADE) level=ssc_top variant=kitupdate lines=$(LINES) release=1.5 $(TOOL_VERSIONS))

$(1)/1_synth.v: $(1)/1_synth.sig
	@rm -f $$@
	@echo "release 1.5: synthesis of ssc_top into $(1)"
	@$$(call synthesize,ssc_top,$(1),kitupdate,$(3),$(filter %.lib,$(4)),$(filter %.lef,$(4)),constraints/ssc_top_$(GRADE).sdc) \
		> $(1)/1_synth.log 2>&1 || { tail -n 40 $(1)/1_synth.log; exit 1; }
	@cat $(1)/1_synth_counts.txt
endef

SETTLE_GRADE_VIEWS := $(GRADE_SLICE_DIR)/views/ssc_slice_SS.lib $(GRADE_SLICE_DIR)/views/ssc_slice.lef
SETTLE_METAL_VIEWS := $(METAL_ECO_SLICE_DIR)/views/ssc_slice_SS.lib $(METAL_ECO_SLICE_DIR)/views/ssc_slice.lef
$(eval $(call settle_synthesis,$(SETTLE_ECO_DIR)/g$(GRADE)/ssc_top,$(SETTLE_RTL_DIR),$(SETTLE_TOP_RTL),$(SETTLE_GRADE_VIEWS)))
$(eval $(call settle_synthesis,$(SETTLE_METAL_DIR)/ssc_top,$(SETTLE_METAL_RTL_DIR),$(SETTLE_METAL_TOP_RTL),$(SETTLE_METAL_VIEWS)))

.PHONY: settle-eco-synth
settle-eco-synth: $(SETTLE_TOP_DIR)/1_synth.v $(SETTLE_ECO_DIR)/g$(GRADE)/ssc_top/1_synth.v $(SETTLE_METAL_DIR)/ssc_top/1_synth.v

help::
	@echo "  settle-eco-synth          the patched top synthesized as each base's top was: the 943 ps product"
	@echo "                            (with the kit update's replacements), the 1.20 GHz base and its metal-only ECO"
