# KIT UPDATE
# The updated kit's Liberty, cell LEFs, extraction rules and wire values,
# written from the installed kit at build time.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_UPDATE_DIR := $(BUILD)/kit_update
KIT_UPDATE_SOURCES := $(wildcard $(foreach corner,SS TT FF,$(foreach vt,RVT LVT SLVT,\
	$(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_*.lib*))) \
	$(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl
KIT_UPDATE := $(KIT_UPDATE_DIR)/withdrawn.txt

$(KIT_UPDATE_DIR)/kit_update.sig: FORCE
	$(call signature,flow/kit_update.py $(KIT_UPDATE_SOURCES),scale=1.10)

$(KIT_UPDATE): $(KIT_UPDATE_DIR)/kit_update.sig
	@echo "kit update into $(KIT_UPDATE_DIR)"
	@rm -f $@
	@python3 flow/kit_update.py --kit $(KIT_DIR) --out $(KIT_UPDATE_DIR) > $(KIT_UPDATE_DIR)/kit_update.log 2>&1 \
		|| { tail -n 20 $(KIT_UPDATE_DIR)/kit_update.log; exit 1; }
	@grep -h "^withdrawn\|^rules\|^wire values\|^lef" $(KIT_UPDATE_DIR)/kit_update.log

# ECO
# The kit update ECO of each level starts from the level's signed-off
# database and writes into $(BUILD)/eco/LEVEL. ECO_START_DIR names the
# build folder of the signed-off databases, which the ECO never writes.
ECO_DIR := $(BUILD)/eco
ECO_START_DIR ?= $(BUILD)
ECO_SLICE_VIEWS := $(ECO_DIR)/ssc_slice/views/ssc_slice.lef \
	$(foreach corner,$(LAYOUT_CORNERS),$(ECO_DIR)/ssc_slice/views/ssc_slice_$(corner).lib)
ECO_COMMON := flow/eco_edit.tcl flow/edits.tcl flow/settings/eco.tcl flow/corners.tcl $(LAYOUT_COMMON) $(KIT_UPDATE) \
	$(wildcard tools/layout/hooks/*.tcl) \
	$(KIT_UPDATE_DIR)/kit_update.sig
ECO_INPUTS_ssc_slice :=
ECO_INPUTS_ssc_top := $(ECO_SLICE_VIEWS)
ECO_FINAL_INPUTS_ssc_top := $(ECO_DIR)/ssc_slice/final.gds

# $(call eco_env,LEVEL)
eco_env = FLOW_DIR=$(CURDIR)/flow PROJECT_DIR=$(CURDIR) LEVEL=$(1) RESULTS=$(CURDIR)/$(ECO_DIR)/$(1) \
	SDC=$(CURDIR)/constraints/$(1).sdc SLICE_VIEW_DIR=$(CURDIR)/$(ECO_DIR)/ssc_slice/views \
	TOOL_HOOKS=$(CURDIR)/tools/layout SSC_MODE=layout KIT_UPDATE=$(CURDIR)/$(KIT_UPDATE_DIR) \
	ECO_START=$(CURDIR)/$(ECO_START_DIR)/$(1)/11_final.odb

# $(call eco_run,LEVEL,SCRIPT,LOG)
eco_run = $(call eco_env,$(1)) $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(2) > $(3) 2>&1 \
	|| { tail -n 30 $(3); exit 1; }

# $(call eco_stage,LEVEL,STAGE,SCRIPT,INPUTS)
define eco_stage
$(ECO_DIR)/$(1)/$(2).sig: $(filter $(BUILD)/%,$(4)) $(KIT_UPDATE) FORCE
	$$(call signature,$(4) $(3) $(ECO_COMMON) flow/settings/$(1).tcl constraints/$(1).sdc,\
		level=$(1) stage=$(2) $(TOOL_VERSIONS))

$(ECO_DIR)/$(1)/$(2).odb: $(ECO_DIR)/$(1)/$(2).sig
	@echo "kit update ECO of $(1): $(2)"
	@$$(call eco_run,$(1),$(3),$(ECO_DIR)/$(1)/$(2).log)
	@grep -h "^report: \(start\|withdrawn\|router\|cells\|SS setup\|FF setup\|wire\|[0-9]* nets\)" $(ECO_DIR)/$(1)/$(2).log || true
endef

# The synthesized netlist with the same replacements, for sign-off's
# equivalence and size checks
define eco_netlist
$(ECO_DIR)/$(1)/1_synth.sig: $(filter $(BUILD)/%,$(2)) $(KIT_UPDATE) FORCE
	$$(call signature,$(2) flow/eco_netlist.tcl $(ECO_COMMON) flow/settings/$(1).tcl,level=$(1) $(TOOL_VERSIONS))

$(ECO_DIR)/$(1)/1_synth.v: $(ECO_DIR)/$(1)/1_synth.sig
	@echo "kit update ECO of $(1): synthesized netlist"
	@NETLIST=$(CURDIR)/$(ECO_START_DIR)/$(1)/1_synth.v $$(call eco_run,$(1),flow/eco_netlist.tcl,$(ECO_DIR)/$(1)/1_synth.log)
	@grep -h "^report: start" $(ECO_DIR)/$(1)/1_synth.log
endef

# The signed-off DEF without the withdrawn cells, for sign-off's frozen check
$(ECO_DIR)/%/start.sig: $(ECO_START_DIR)/%/final.def $(KIT_UPDATE) FORCE
	$(call signature,$(ECO_START_DIR)/$*/final.def flow/eco_start.py $(KIT_UPDATE),level=$*)

$(ECO_DIR)/%/start.def: $(ECO_DIR)/%/start.sig
	@python3 flow/eco_start.py --withdrawn $(KIT_UPDATE) --def $(ECO_START_DIR)/$*/final.def --out $@

.SECONDARY: $(foreach level,$(LAYOUT_LEVELS),$(ECO_DIR)/$(level)/start.sig)

$(eval $(call eco_netlist,ssc_slice,$(ECO_START_DIR)/ssc_slice/1_synth.v))
$(eval $(call eco_netlist,ssc_top,$(ECO_START_DIR)/ssc_top/1_synth.v $(ECO_SLICE_VIEWS)))

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call eco_stage,$(level),4_groute,flow/eco.tcl,\
	$(ECO_START_DIR)/$(level)/11_final.odb $(ECO_INPUTS_$(level)))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call eco_stage,$(level),6_final,flow/eco_route.tcl,\
	$(ECO_DIR)/$(level)/4_groute.odb flow/gds_merge.py $(ECO_FINAL_INPUTS_$(level)))))

$(ECO_DIR)/%/final.def $(ECO_DIR)/%/final.v $(ECO_DIR)/%/final.gds $(ECO_DIR)/%/final.spef: $(ECO_DIR)/%/6_final.odb
	@test -f $@

# Timing views of the ECO'd slice, one corner a session, for the top's ECO
ECO_VIEW_SOURCES := $(ECO_DIR)/ssc_slice/6_final.odb $(ECO_DIR)/ssc_slice/final.spef

$(ECO_DIR)/ssc_slice/views/views.sig: $(ECO_VIEW_SOURCES) $(KIT_UPDATE) FORCE
	$(call signature,$(ECO_VIEW_SOURCES) flow/eco_views.tcl $(LAYOUT_COMMON) $(KIT_UPDATE) $(KIT_UPDATE_DIR)/kit_update.sig \
		flow/settings/ssc_slice.tcl constraints/ssc_slice.sdc,corners=$(LAYOUT_CORNERS) $(TOOL_VERSIONS))

$(ECO_DIR)/ssc_slice/views/ssc_slice_%.lib: $(ECO_DIR)/ssc_slice/views/views.sig
	@echo "timing view of the ECO'd ssc_slice at $*"
	@CORNER=$* $(call eco_run,ssc_slice,flow/eco_views.tcl,$(@D)/views_$*.log)

$(ECO_DIR)/ssc_slice/views/ssc_slice.lef: $(ECO_DIR)/ssc_slice/views/ssc_slice_SS.lib
	@test -f $@

# WITHDRAWN CELLS
# Counted again in each ECO'd netlist, apart from the layout tool
# $(call count_withdrawn,NETLIST)
count_withdrawn = python3 flow/eco_count.py --withdrawn $(KIT_UPDATE) $(1)

ECO_SLICE_FINAL := $(addprefix $(ECO_DIR)/ssc_slice/final.,def v gds spef)
ECO_TOP_FINAL := $(addprefix $(ECO_DIR)/ssc_top/final.,def v gds spef)

.PHONY: kit-update eco-slice eco-top
kit-update: $(KIT_UPDATE)
eco-slice: $(ECO_SLICE_FINAL) $(ECO_SLICE_VIEWS) $(ECO_DIR)/ssc_slice/1_synth.v $(ECO_DIR)/ssc_slice/start.def
	@$(call count_withdrawn,$(ECO_DIR)/ssc_slice/final.v)
	@$(call count_withdrawn,$(ECO_DIR)/ssc_slice/1_synth.v)
eco-top: $(ECO_TOP_FINAL) $(ECO_DIR)/ssc_top/1_synth.v $(ECO_DIR)/ssc_top/start.def
	@$(call count_withdrawn,$(ECO_DIR)/ssc_top/final.v)
	@$(call count_withdrawn,$(ECO_DIR)/ssc_top/1_synth.v)

help::
	@echo "Kit update ECO:"
	@echo "  kit-update                the updated kit's views in $(KIT_UPDATE_DIR)"
	@echo "  eco-slice, eco-top        the ECO of each level on its signed-off database, into $(ECO_DIR)/LEVEL"
