# METAL-ONLY ECO
# Release 1.4 changes two items of the specification on the spare cells of
# the 1.20 GHz grade's base. The RTL change is eco/age_lost.patch, applied
# after eco/staging_idle.patch to a copy; rtl/ and the first patch stay as
# they are. The benches and the reference model of release 1.4 are
# eco/age_lost_bench.patch applied to copies, so the locked benches serve
# every earlier configuration unchanged.
comma := ,
METAL_ECO_DIR := $(BUILD)/metal_eco
METAL_ECO_PATCH := eco/age_lost.patch
METAL_ECO_BENCH_PATCH := eco/age_lost_bench.patch
METAL_ECO_RTL_DIR := $(METAL_ECO_DIR)/rtl
METAL_ECO_BENCH_DIR := $(METAL_ECO_DIR)/bench
METAL_ECO_SLICE_RTL := $(patsubst rtl/%,$(METAL_ECO_RTL_DIR)/%,$(SLICE_RTL))
METAL_ECO_TOP_RTL := $(patsubst rtl/%,$(METAL_ECO_RTL_DIR)/%,$(TOP_RTL))
METAL_ECO_BENCH_SOURCES := tb/ssc_slice_tb.sv tb/ssc_top_tb.sv model/ssc_ref_pkg.sv

# $(call apply_patch,FOLDER,PATCH): exactly, without offset or fuzz
apply_patch = patch --batch --forward -p1 -d $(1) < $(2) > $(1).log 2>&1 || { cat $(1).log; exit 1; }; \
	if grep -q "offset\|fuzz" $(1).log; then cat $(1).log; exit 1; fi

# PATCHED RTL
$(METAL_ECO_RTL_DIR)/rtl.sig: $(SHIFT_ECO_RTL_DIR)/patched FORCE
	$(call signature,$(wildcard rtl/*.sv) $(SHIFT_ECO_PATCH) $(METAL_ECO_PATCH),)

$(METAL_ECO_RTL_DIR)/patched: $(METAL_ECO_RTL_DIR)/rtl.sig
	@rm -rf $(METAL_ECO_DIR)/patch && mkdir -p $(METAL_ECO_DIR)/patch/rtl $(METAL_ECO_RTL_DIR)
	@cp $(SHIFT_ECO_RTL_DIR)/*.sv $(METAL_ECO_DIR)/patch/rtl/
	@$(call apply_patch,$(METAL_ECO_DIR)/patch,$(METAL_ECO_PATCH))
	@for file in $(METAL_ECO_DIR)/patch/rtl/*.sv; do cmp -s $$file $(METAL_ECO_RTL_DIR)/$$(basename $$file) \
		|| cp $$file $(METAL_ECO_RTL_DIR)/; done
	@echo "release 1.4 RTL in $(METAL_ECO_RTL_DIR): $$(grep -c '^patching' $(METAL_ECO_DIR)/patch.log) files patched"
	@touch $@

# PATCHED BENCHES AND REFERENCE MODEL
$(METAL_ECO_BENCH_DIR)/bench.sig: FORCE
	$(call signature,$(METAL_ECO_BENCH_SOURCES) $(METAL_ECO_BENCH_PATCH),)

$(METAL_ECO_BENCH_DIR)/patched: $(METAL_ECO_BENCH_DIR)/bench.sig
	@rm -rf $(METAL_ECO_DIR)/bench_patch && mkdir -p $(METAL_ECO_DIR)/bench_patch/tb $(METAL_ECO_DIR)/bench_patch/model
	@cp tb/ssc_slice_tb.sv tb/ssc_top_tb.sv $(METAL_ECO_DIR)/bench_patch/tb/
	@cp model/ssc_ref_pkg.sv $(METAL_ECO_DIR)/bench_patch/model/
	@$(call apply_patch,$(METAL_ECO_DIR)/bench_patch,$(METAL_ECO_BENCH_PATCH))
	@mkdir -p $(METAL_ECO_BENCH_DIR)/tb $(METAL_ECO_BENCH_DIR)/model
	@for file in tb/ssc_slice_tb.sv tb/ssc_top_tb.sv model/ssc_ref_pkg.sv; do \
		cmp -s $(METAL_ECO_DIR)/bench_patch/$$file $(METAL_ECO_BENCH_DIR)/$$file \
			|| cp $(METAL_ECO_DIR)/bench_patch/$$file $(METAL_ECO_BENCH_DIR)/$$file; done
	@echo "release 1.4 benches in $(METAL_ECO_BENCH_DIR)"
	@touch $@

# DESIGN DESCRIPTIONS
# Release 1.4's RTL, benches and reference model, at the grade's clock
METAL_ECO_DESIGNS := $(METAL_ECO_DIR)/designs/ssc_slice.json $(METAL_ECO_DIR)/designs/ssc_top.json

$(METAL_ECO_DIR)/designs/%.json: designs/%.json flow/shift_eco_design.py constraints/%_$(GRADE).sdc \
		tests/cases/%_metal_eco_runs.txt $(METAL_ECO_RTL_DIR)/patched $(METAL_ECO_BENCH_DIR)/patched
	@mkdir -p $(@D)
	@python3 flow/shift_eco_design.py --design $< --rtl $(METAL_ECO_RTL_DIR) --clock clk=0.833 \
		--sdc constraints/$*_$(GRADE).sdc --bench $(METAL_ECO_BENCH_DIR) \
		--runs tests/cases/$*_metal_eco_runs.txt --out $@

.PHONY: metal-eco-rtl
metal-eco-rtl: $(METAL_ECO_RTL_DIR)/patched $(METAL_ECO_BENCH_DIR)/patched $(METAL_ECO_DESIGNS)

help::
	@echo "Metal-only ECO (release 1.4):"
	@echo "  metal-eco-rtl             release 1.4's RTL, benches and design descriptions in $(METAL_ECO_DIR)"

# SYNTHESIS OF THE PATCHED RTL
# Sign-off proves each ECO netlist equal to release 1.4's RTL synthesized
# as the base was. The top is synthesized on the ECO slice's views.
METAL_ECO_SLICE_DIR := $(METAL_ECO_DIR)/ssc_slice
METAL_ECO_TOP_DIR := $(METAL_ECO_DIR)/ssc_top
METAL_ECO_SLICE_VIEWS := $(METAL_ECO_SLICE_DIR)/views/ssc_slice.lef \
	$(foreach corner,$(LAYOUT_CORNERS),$(METAL_ECO_SLICE_DIR)/views/ssc_slice_$(corner).lib)

# $(call metal_eco_synthesis,LEVEL,RTL,VIEWS)
define metal_eco_synthesis
$(METAL_ECO_DIR)/$(1)/1_synth.sig: $(filter $(BUILD)/%,$(3)) $(METAL_ECO_RTL_DIR)/patched FORCE
	$$(call signature,$(2) constraints/$(1)_$(GRADE).sdc $(SYNTH_SCRIPT) tools/tools.mk $(PORT_HELPER) $(3) $(SYNTH_KIT),\
		grade=$(GRADE) level=$(1) variant=kitupdate lines=$(LINES) release=1.4 $(TOOL_VERSIONS))

$(METAL_ECO_DIR)/$(1)/1_synth.v: $(METAL_ECO_DIR)/$(1)/1_synth.sig
	@rm -f $$@
	@echo "release 1.4: synthesis of $(1)"
	@$$(call synthesize,$(1),$(METAL_ECO_DIR)/$(1),kitupdate,$(2),$(filter %.lib,$(3)),$(filter %.lef,$(3)),constraints/$(1)_$(GRADE).sdc) \
		> $(METAL_ECO_DIR)/$(1)/1_synth.log 2>&1 || { tail -n 40 $(METAL_ECO_DIR)/$(1)/1_synth.log; exit 1; }
	@cat $(METAL_ECO_DIR)/$(1)/1_synth_counts.txt
endef

$(eval $(call metal_eco_synthesis,ssc_slice,$(METAL_ECO_SLICE_RTL),))
$(eval $(call metal_eco_synthesis,ssc_top,$(METAL_ECO_TOP_RTL),$(METAL_ECO_SLICE_DIR)/views/ssc_slice_SS.lib $(METAL_ECO_SLICE_DIR)/views/ssc_slice.lef))

# THE ECO
# A scripted stage at each level on the routed, signed-off base: the edit
# of flow/metal_eco/LEVEL.tcl on spare cells, the changed nets routed again
# on their own, and the final views. The base's folders are only read.
METAL_ECO_SCRIPTS := flow/metal_eco.tcl flow/metal_eco_lib.tcl flow/settings/metal_eco.tcl flow/edits.tcl flow/held_wiring.py \
	flow/eco_neighbours.py

# $(call metal_eco_env,LEVEL,EDITS)
metal_eco_env = $(call grade_env,$(1)) RESULTS=$(abspath $(METAL_ECO_DIR)/$(1)) \
	SLICE_VIEW_DIR=$(abspath $(METAL_ECO_SLICE_DIR)/views) ECO_START=$(abspath $(GRADE_DIR)/$(1)/11_final.odb) \
	ECO_EDITS=$(2)

METAL_ECO_INPUTS_ssc_slice :=
METAL_ECO_INPUTS_ssc_top := $(METAL_ECO_SLICE_VIEWS) $(METAL_ECO_SLICE_DIR)/final.gds

# The top is routed in rounds, each a stage of its own on the base: the
# first as the slice, and each later one with keep-outs beside the
# neighbours that the rounds before it found (flow/metal_eco.tcl). The
# last round is the ECO.
METAL_ECO_ROUNDS_ssc_slice :=
METAL_ECO_ROUNDS_ssc_top := 1 2

# $(call metal_eco_stage,LEVEL,FOLDER,NEIGHBOURS,NAME)
define metal_eco_stage
$(2)/eco.sig: $(GRADE_DIR)/$(1)/11_final.odb $(METAL_ECO_INPUTS_$(1)) $(3) $(GRADE_FLOW)/ready FORCE
	$$(call signature,$(GRADE_DIR)/$(1)/11_final.odb $(METAL_ECO_INPUTS_$(1)) $(3) flow/metal_eco/$(1).tcl \
		$(METAL_ECO_SCRIPTS) $(GRADE_COMMON) $(call grade_settings,$(1)) constraints/$(1)_$(GRADE).sdc,\
		release=1.4 level=$(1) $(TOOL_VERSIONS))

$(2)/11_final.odb: $(2)/eco.sig
	@echo "release 1.4: metal-only ECO of $(1)$(4)"
	@$(call metal_eco_env,$(1),$(1)) RESULTS=$(abspath $(2)) $(if $(3),ECO_NEIGHBOURS=$(abspath $(3))) \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(GRADE_FLOW)/metal_eco.tcl \
		> $(2)/eco.log 2>&1 || { tail -n 30 $(2)/eco.log; exit 1; }
	@grep -h "^report: \(route\|cells\|setup\|hold\|wire\|keep\|neighbours\|held\)\|^metal-only edit: \(spares\|nets\)" $(2)/eco.log

$(2)/neighbours.txt: $(2)/11_final.odb
	@test -f $$@
endef

$(foreach level,$(LAYOUT_LEVELS),\
	$(foreach round,$(METAL_ECO_ROUNDS_$(level)),$(eval $(call metal_eco_stage,$(level),$(METAL_ECO_DIR)/$(level)/round$(round),$(if $(filter-out 1,$(round)),$(METAL_ECO_DIR)/$(level)/round$(word $(round),0 1 2 3 4)/neighbours.txt),$(comma) round $(round)))) \
	$(eval $(call metal_eco_stage,$(level),$(METAL_ECO_DIR)/$(level),$(if $(METAL_ECO_ROUNDS_$(level)),$(METAL_ECO_DIR)/$(level)/round$(lastword $(METAL_ECO_ROUNDS_$(level)))/neighbours.txt),)))

# ONE-SPARE DRY RUN OF THE TOP
# The method on one spare at the top: flow/metal_eco/dry_ssc_top.tcl moves
# one spare inverter's input onto a live net and leaves its output open,
# on the base with the base slice's views, so the logic stays the base's.
# Its partial sign-off (frozen, slack, routing, equivalence) reads a copy
# of the ECO's configuration that make points at this layout, the base's
# design and the base slice. make signoff does not run it.
METAL_ECO_DRY_DIR := $(METAL_ECO_DIR)/dry
METAL_ECO_DRY_CONFIG := $(METAL_ECO_DRY_DIR)/ssc_top_1200_metal_eco.toml

$(METAL_ECO_DRY_DIR)/ssc_top/eco.sig: $(GRADE_DIR)/ssc_top/11_final.odb $(GRADE_SLICE_VIEWS) $(GRADE_FLOW)/ready FORCE
	$(call signature,$(GRADE_DIR)/ssc_top/11_final.odb $(GRADE_SLICE_VIEWS) $(GRADE_SLICE_DIR)/final.gds flow/metal_eco/dry_ssc_top.tcl \
		$(METAL_ECO_SCRIPTS) $(GRADE_COMMON) $(call grade_settings,ssc_top) constraints/ssc_top_$(GRADE).sdc,\
		release=1.4 level=ssc_top dry=1 $(TOOL_VERSIONS))

$(METAL_ECO_DRY_DIR)/ssc_top/11_final.odb: $(METAL_ECO_DRY_DIR)/ssc_top/eco.sig
	@echo "release 1.4: one-spare dry run of the metal-only ECO at the top"
	@$(call grade_env,ssc_top) RESULTS=$(abspath $(METAL_ECO_DRY_DIR)/ssc_top) SLICE_VIEW_DIR=$(abspath $(GRADE_SLICE_DIR)/views) \
		ECO_START=$(abspath $(GRADE_DIR)/ssc_top/11_final.odb) ECO_EDITS=dry_ssc_top \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(GRADE_FLOW)/metal_eco.tcl \
		> $(METAL_ECO_DRY_DIR)/ssc_top/eco.log 2>&1 || { tail -n 30 $(METAL_ECO_DRY_DIR)/ssc_top/eco.log; exit 1; }
	@grep -h "^report: \(route\|cells\|setup\|hold\)\|^metal-only edit: \(spares\|nets\)" $(METAL_ECO_DRY_DIR)/ssc_top/eco.log

$(METAL_ECO_DRY_CONFIG): signoff/ssc_top_1200_metal_eco.toml $(METAL_ECO_DRY_DIR)/ssc_top/11_final.odb
	@{ echo "# Generated by make metal-eco-dry-top (flow/metal_eco.mk) from signoff/ssc_top_1200_metal_eco.toml:"; \
	  echo "# the one-spare dry run's layout, with the base's design and slice"; \
	  sed -e 's#$$build/metal_eco/designs/ssc_top.json#$$build/g$(GRADE)/designs/ssc_top.json#' \
	      -e 's#$$build/metal_eco/ssc_top/1_synth.v#$$build/g$(GRADE)/ssc_top/1_synth.v#' \
	      -e 's#$$build/metal_eco/ssc_top/final#$$build/metal_eco/dry/ssc_top/final#' \
	      -e 's#$$build/metal_eco/ssc_slice/#$$build/g$(GRADE)/ssc_slice/#g' \
	      -e 's#ssc_slice_$(GRADE)_metal_eco/report.json#ssc_slice_$(GRADE)/report.json#' $<; } > $@.new
	@if grep -n "metal_eco/\(designs\|ssc_slice\)\|metal_eco/ssc_top\|_metal_eco/report" $@.new; then \
		echo "FAIL dry run: the configuration still names the ECO's files"; exit 1; fi
	@mv -f $@.new $@

.PHONY: metal-eco-dry-top
metal-eco-dry-top: $(METAL_ECO_DRY_CONFIG)
	signoff run $(METAL_ECO_DRY_CONFIG) --only frozen,slack,routing,equiv -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/ssc_top_1200_metal_eco_dry

$(METAL_ECO_DIR)/%/final.def $(METAL_ECO_DIR)/%/final.v $(METAL_ECO_DIR)/%/final.gds $(METAL_ECO_DIR)/%/final.spef: \
		$(METAL_ECO_DIR)/%/11_final.odb
	@test -f $@

# SLICE VIEWS
# One session a corner, from the ECO slice and its extracted wires
$(METAL_ECO_SLICE_DIR)/views/views.sig: $(METAL_ECO_SLICE_DIR)/11_final.odb $(METAL_ECO_SLICE_DIR)/final.spef FORCE
	$(call signature,$(METAL_ECO_SLICE_DIR)/11_final.odb $(METAL_ECO_SLICE_DIR)/final.spef flow/views.tcl $(GRADE_COMMON) \
		$(call grade_settings,ssc_slice) constraints/ssc_slice_$(GRADE).sdc,release=1.4 corners=$(LAYOUT_CORNERS) $(TOOL_VERSIONS))

$(METAL_ECO_SLICE_DIR)/views/ssc_slice_%.lib: $(METAL_ECO_SLICE_DIR)/views/views.sig
	@echo "release 1.4: timing view of ssc_slice at $*"
	@CORNER=$* $(call metal_eco_env,ssc_slice,ssc_slice) $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) \
		$(GRADE_FLOW)/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -n 30 $(@D)/views_$*.log; exit 1; }

$(METAL_ECO_SLICE_DIR)/views/ssc_slice.lef: $(METAL_ECO_SLICE_DIR)/views/ssc_slice_SS.lib
	@test -f $@

# TRIAL
# The edit timed on the base with wires estimated from placement, before
# and after, through every net that it changes
$(METAL_ECO_DIR)/trial/%.txt: $(GRADE_DIR)/%/11_final.odb flow/metal_eco/%.tcl flow/metal_eco_trial.tcl flow/metal_eco_lib.tcl \
		$(GRADE_FLOW)/ready
	@mkdir -p $(@D)
	@rm -f $(@D)/$*.nets
	@for pass in nets paths; do \
		TRIAL_REPORT=$(abspath $@) TRIAL_NETS=$(abspath $(@D)/$*.nets) $(call metal_eco_env,$*,$*) \
		SLICE_VIEW_DIR=$(abspath $(GRADE_SLICE_DIR)/views) \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(GRADE_FLOW)/metal_eco_trial.tcl > $(@D)/$*_$$pass.log 2>&1 \
		|| { tail -n 20 $(@D)/$*_$$pass.log; exit 1; }; done
	@test -s $@
	@grep -h "^metal-only edit: \(spares\|nets\)" $(@D)/$*_paths.log

METAL_ECO_FINAL := $(foreach level,$(LAYOUT_LEVELS),$(addprefix $(METAL_ECO_DIR)/$(level)/,final.def final.v final.gds 1_synth.v))

.PHONY: metal-eco-trial metal-eco-slice metal-eco-top metal-eco
metal-eco-trial: $(METAL_ECO_DIR)/trial/ssc_slice.txt $(METAL_ECO_DIR)/trial/ssc_top.txt
# Each level also writes the design descriptions that its sign-off reads.
metal-eco-slice: $(addprefix $(METAL_ECO_SLICE_DIR)/,final.def final.v final.gds 1_synth.v) $(METAL_ECO_SLICE_VIEWS) $(METAL_ECO_DESIGNS)
metal-eco-top: $(addprefix $(METAL_ECO_TOP_DIR)/,final.def final.v final.gds 1_synth.v) $(METAL_ECO_DESIGNS)
metal-eco: metal-eco-slice metal-eco-top

help::
	@echo "  metal-eco-trial           the edits timed on the bases before the ECO, in $(METAL_ECO_DIR)/trial"
	@echo "  metal-eco-dry-top         one spare reconnected at the top and its partial sign-off under the frozen check"
	@echo "  metal-eco-slice, metal-eco-top, metal-eco"
	@echo "                            the metal-only ECO of each level on the 1.20 GHz base, with the patched RTL synthesized"
