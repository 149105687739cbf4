# SHIFT ECO
# Release 1.2 takes the staging macros out of scan shift as a functional
# ECO on the kit-updated databases of release 1.1. The RTL change is
# eco/staging_idle.patch, applied to a copy of rtl/, and rtl/ stays as
# release 1.1 built it.
SHIFT_ECO_DIR := $(BUILD)/shift_eco
SHIFT_ECO_PATCH := eco/staging_idle.patch
SHIFT_ECO_RTL_DIR := $(SHIFT_ECO_DIR)/rtl
SHIFT_ECO_RTL_FILES := $(patsubst rtl/%,$(SHIFT_ECO_RTL_DIR)/%,$(wildcard rtl/*.sv))
SHIFT_ECO_SLICE_RTL := $(patsubst rtl/%,$(SHIFT_ECO_RTL_DIR)/%,$(SLICE_RTL))
SHIFT_ECO_TOP_RTL := $(patsubst rtl/%,$(SHIFT_ECO_RTL_DIR)/%,$(TOP_RTL))

# PATCHED RTL
$(SHIFT_ECO_RTL_DIR)/rtl.sig: FORCE
	$(call signature,$(wildcard rtl/*.sv) $(SHIFT_ECO_PATCH),)

$(SHIFT_ECO_RTL_DIR)/patched: $(SHIFT_ECO_RTL_DIR)/rtl.sig
	@rm -rf $(SHIFT_ECO_DIR)/patch && mkdir -p $(SHIFT_ECO_DIR)/patch
	@cp -r rtl $(SHIFT_ECO_DIR)/patch/rtl
	@patch --batch --forward -p1 -d $(SHIFT_ECO_DIR)/patch < $(SHIFT_ECO_PATCH) > $(SHIFT_ECO_DIR)/patch.log 2>&1 \
		|| { cat $(SHIFT_ECO_DIR)/patch.log; exit 1; }
	@if grep -q "offset\|fuzz" $(SHIFT_ECO_DIR)/patch.log; then cat $(SHIFT_ECO_DIR)/patch.log; exit 1; fi
	@for file in $(SHIFT_ECO_DIR)/patch/rtl/*.sv; do cmp -s $$file $(SHIFT_ECO_RTL_DIR)/$$(basename $$file) \
		|| cp $$file $(SHIFT_ECO_RTL_DIR)/; done
	@echo "patched RTL in $(SHIFT_ECO_RTL_DIR): $$(grep -c '^patching' $(SHIFT_ECO_DIR)/patch.log) file"
	@touch $@

$(SHIFT_ECO_RTL_FILES): $(SHIFT_ECO_RTL_DIR)/patched
	@test -f $@

# DESIGN DESCRIPTIONS
# Both levels' descriptions name the patched copy, so the level check, the
# benches and the equivalence of both new sign-off runs read one RTL.
SHIFT_ECO_DESIGNS := $(SHIFT_ECO_DIR)/designs/ssc_slice.json $(SHIFT_ECO_DIR)/designs/ssc_top.json

$(SHIFT_ECO_DIR)/designs/%.json: designs/%.json flow/shift_eco_design.py $(SHIFT_ECO_RTL_DIR)/patched
	@mkdir -p $(@D)
	@python3 flow/shift_eco_design.py --design $< --rtl $(SHIFT_ECO_RTL_DIR) --out $@

.PHONY: shift-eco-rtl
shift-eco-rtl: $(SHIFT_ECO_RTL_FILES) $(SHIFT_ECO_DESIGNS)

help::
	@echo "Shift ECO (release 1.2):"
	@echo "  shift-eco-rtl             the patched RTL copy and both levels' design descriptions in $(SHIFT_ECO_DIR)"

# SYNTHESIS OF THE PATCHED RTL
# The slice is synthesized again as release 1.1 was, for sign-off's
# equivalence of the ECO's netlist and as the reference of its own
# equivalence runs. The ECO copies only the new gates into the database.
SHIFT_ECO_SYNTH_DIR := $(SHIFT_ECO_DIR)/ssc_slice/synth
$(eval $(call synthesis_stage,ssc_slice,$(SHIFT_ECO_SYNTH_DIR),normal,$(SHIFT_ECO_SLICE_RTL),))
$(SHIFT_ECO_SYNTH_DIR)/1_synth.sig: $(SHIFT_ECO_RTL_DIR)/patched

.PHONY: shift-eco-synth
shift-eco-synth: $(SHIFT_ECO_SYNTH_DIR)/1_synth.v

help::
	@echo "  shift-eco-synth           the patched slice RTL synthesized as release 1.1 was"

# SLICE ECO
# Starts from the kit update ECO's routed slice and writes into
# $(SHIFT_ECO_DIR)/ssc_slice. The top keeps its kit-updated netlist, DEF and
# wires and takes the new slice's views and GDS.
SHIFT_ECO_SLICE := $(SHIFT_ECO_DIR)/ssc_slice
SHIFT_ECO_TOP := $(SHIFT_ECO_DIR)/ssc_top
SHIFT_ECO_COMMON := flow/shift_eco.tcl flow/settings/shift_eco.tcl flow/eco_edit.tcl flow/edits.tcl flow/settings/eco.tcl \
	flow/corners.tcl flow/settings/ssc_slice.tcl constraints/ssc_slice.sdc $(LAYOUT_COMMON) $(KIT_UPDATE) \
	$(KIT_UPDATE_DIR)/kit_update.sig

# $(call shift_eco_run,SCRIPT,LOG)
shift_eco_run = FLOW_DIR=$(CURDIR)/flow PROJECT_DIR=$(CURDIR) LEVEL=ssc_slice RESULTS=$(CURDIR)/$(SHIFT_ECO_SLICE) \
	SDC=$(CURDIR)/constraints/ssc_slice.sdc TOOL_HOOKS=$(CURDIR)/tools/layout SSC_MODE=layout \
	KIT_UPDATE=$(CURDIR)/$(KIT_UPDATE_DIR) ECO_START=$(CURDIR)/$(ECO_DIR)/ssc_slice/6_final.odb \
	$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

$(SHIFT_ECO_SLICE)/4_groute.sig: $(ECO_DIR)/ssc_slice/6_final.odb $(KIT_UPDATE) FORCE
	$(call signature,$(ECO_DIR)/ssc_slice/6_final.odb $(SHIFT_ECO_COMMON),stage=4_groute $(TOOL_VERSIONS))

$(SHIFT_ECO_SLICE)/4_groute.odb: $(SHIFT_ECO_SLICE)/4_groute.sig
	@echo "shift ECO of ssc_slice: gated enables, placement, global route"
	@$(call shift_eco_run,flow/shift_eco.tcl,$(SHIFT_ECO_SLICE)/4_groute.log)
	@grep -h "^report: \([0-9]* fill\|start cells\|[0-9]* nets\|SS setup\|FF setup\)" $(SHIFT_ECO_SLICE)/4_groute.log

$(SHIFT_ECO_SLICE)/6_final.sig: $(SHIFT_ECO_SLICE)/4_groute.odb FORCE
	$(call signature,$(SHIFT_ECO_SLICE)/4_groute.odb flow/shift_eco_route.tcl flow/gds_merge.py $(SHIFT_ECO_COMMON),\
		stage=6_final $(TOOL_VERSIONS))

$(SHIFT_ECO_SLICE)/6_final.odb: $(SHIFT_ECO_SLICE)/6_final.sig
	@echo "shift ECO of ssc_slice: detailed route, fill, GDS, extraction"
	@$(call shift_eco_run,flow/shift_eco_route.tcl,$(SHIFT_ECO_SLICE)/6_final.log)
	@grep -h "^report: \(router\|SS setup\|FF setup\|wire\)" $(SHIFT_ECO_SLICE)/6_final.log

$(addprefix $(SHIFT_ECO_SLICE)/final.,def v gds spef): $(SHIFT_ECO_SLICE)/6_final.odb
	@test -f $@

# Timing views, one corner a session
$(SHIFT_ECO_SLICE)/views/views.sig: $(SHIFT_ECO_SLICE)/6_final.odb $(SHIFT_ECO_SLICE)/final.spef FORCE
	$(call signature,$(SHIFT_ECO_SLICE)/6_final.odb $(SHIFT_ECO_SLICE)/final.spef flow/eco_views.tcl $(SHIFT_ECO_COMMON),\
		corners=$(LAYOUT_CORNERS) $(TOOL_VERSIONS))

$(SHIFT_ECO_SLICE)/views/ssc_slice_%.lib: $(SHIFT_ECO_SLICE)/views/views.sig
	@echo "timing view of the shift ECO's ssc_slice at $*"
	@CORNER=$* $(call shift_eco_run,flow/eco_views.tcl,$(@D)/views_$*.log)

$(SHIFT_ECO_SLICE)/views/ssc_slice.lef: $(SHIFT_ECO_SLICE)/views/ssc_slice_SS.lib
	@test -f $@

SHIFT_ECO_SLICE_VIEWS := $(SHIFT_ECO_SLICE)/views/ssc_slice.lef \
	$(foreach corner,$(LAYOUT_CORNERS),$(SHIFT_ECO_SLICE)/views/ssc_slice_$(corner).lib)

# The start for sign-off's frozen check: the kit update ECO's final DEF
$(SHIFT_ECO_SLICE)/start.def: $(ECO_DIR)/ssc_slice/final.def
	@mkdir -p $(@D)
	@cp $< $@

# The patched RTL's netlist with the kit update's replacements, which
# sign-off's equivalence, gate simulation and size checks read
$(SHIFT_ECO_SLICE)/1_synth.sig: $(SHIFT_ECO_SYNTH_DIR)/1_synth.v $(KIT_UPDATE) FORCE
	$(call signature,$(SHIFT_ECO_SYNTH_DIR)/1_synth.v flow/eco_netlist.tcl $(ECO_COMMON) flow/settings/ssc_slice.tcl,$(TOOL_VERSIONS))

$(SHIFT_ECO_SLICE)/1_synth.v: $(SHIFT_ECO_SLICE)/1_synth.sig
	@echo "shift ECO of ssc_slice: synthesized netlist on the updated kit"
	@NETLIST=$(CURDIR)/$(SHIFT_ECO_SYNTH_DIR)/1_synth.v $(call shift_eco_run,flow/eco_netlist.tcl,$(SHIFT_ECO_SLICE)/1_synth.log)
	@grep -h "^report: start" $(SHIFT_ECO_SLICE)/1_synth.log

.PHONY: shift-eco-slice
shift-eco-slice: $(addprefix $(SHIFT_ECO_SLICE)/final.,def v gds spef) $(SHIFT_ECO_SLICE_VIEWS) $(SHIFT_ECO_SLICE)/start.def \
		$(SHIFT_ECO_SLICE)/1_synth.v $(SHIFT_ECO_DESIGNS)
	@$(call count_withdrawn,$(SHIFT_ECO_SLICE)/1_synth.v)
	@$(call count_withdrawn,$(SHIFT_ECO_SLICE)/final.v)

help::
	@echo "  shift-eco-slice           the shift ECO of the kit-updated slice, into $(SHIFT_ECO_SLICE)"

# TOP
# The kit update ECO's top on the new slice: its DEF, netlist and SPEF are
# copied, and its GDS is merged again with the new slice's.
$(SHIFT_ECO_TOP)/final.sig: $(addprefix $(ECO_DIR)/ssc_top/,6_final.odb final.def final.v final.spef) $(SHIFT_ECO_SLICE_VIEWS) \
		$(SHIFT_ECO_SLICE)/final.gds FORCE
	$(call signature,$(addprefix $(ECO_DIR)/ssc_top/,6_final.odb final.def final.v final.spef) $(SHIFT_ECO_SLICE_VIEWS) $(SHIFT_ECO_SLICE)/final.gds \
		flow/shift_eco_top.tcl flow/gds_merge.py flow/corners.tcl flow/settings/ssc_top.tcl flow/settings/eco.tcl \
		constraints/ssc_top.sdc $(LAYOUT_COMMON) $(KIT_UPDATE),$(TOOL_VERSIONS))

$(SHIFT_ECO_TOP)/final.gds: $(SHIFT_ECO_TOP)/final.sig
	@echo "shift ECO of ssc_top: the kit update ECO's top on the new slice"
	@mkdir -p $(@D)
	@cmp -s $(ECO_DIR)/ssc_slice/views/ssc_slice.lef $(SHIFT_ECO_SLICE)/views/ssc_slice.lef \
		|| { echo "the shift ECO changed the slice's abstract"; exit 1; }
	@FLOW_DIR=$(CURDIR)/flow PROJECT_DIR=$(CURDIR) LEVEL=ssc_top RESULTS=$(CURDIR)/$(SHIFT_ECO_TOP) \
		SDC=$(CURDIR)/constraints/ssc_top.sdc SLICE_VIEW_DIR=$(CURDIR)/$(SHIFT_ECO_SLICE)/views \
		TOOL_HOOKS=$(CURDIR)/tools/layout SSC_MODE=layout KIT_UPDATE=$(CURDIR)/$(KIT_UPDATE_DIR) \
		TOP_START=$(CURDIR)/$(ECO_DIR)/ssc_top \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) flow/shift_eco_top.tcl > $(SHIFT_ECO_TOP)/final.log 2>&1 \
		|| { tail -n 30 $(SHIFT_ECO_TOP)/final.log; exit 1; }
	@grep -h "^report: \(SS setup\|FF setup\)" $(SHIFT_ECO_TOP)/final.log

$(addprefix $(SHIFT_ECO_TOP)/,6_final.odb final.def final.v final.spef): $(SHIFT_ECO_TOP)/final.gds
	@test -f $@

.PHONY: shift-eco-top
shift-eco-top: $(addprefix $(SHIFT_ECO_TOP)/final.,def v gds spef) $(SHIFT_ECO_DESIGNS)

help::
	@echo "  shift-eco-top             the kit-updated top on the new slice's views and GDS, into $(SHIFT_ECO_TOP)"
