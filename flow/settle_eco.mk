# SETTLE ECO
# Release 1.5 makes beats wait after a core reset until the error sender
# has settled (eco/error_settle.patch, flow/settle_rtl.mk). Only the top
# changes. Each product's top takes the change as a scripted stage on its
# signed-off database, and the bases' folders are only read:
# - the 943 ps product (the kit update ECO's top on the shift ECO's
#   slice): one new gate in sites freed from fill (flow/settle_eco.tcl)
# - the 1.20 GHz grade's spare base and its metal-only ECO: two spare
#   gates, by the metal-only ECO's stage (flow/metal_eco/settle_ssc_top.tcl)
SETTLE_ECO_DIR ?= $(BUILD)/settle_eco
SETTLE_ECO_TOP := $(SETTLE_ECO_DIR)/ssc_top
SETTLE_ECO_GRADE_TOP := $(SETTLE_ECO_DIR)/g$(GRADE)/ssc_top
SETTLE_ECO_METAL_TOP := $(SETTLE_ECO_DIR)/metal/ssc_top

# 943 PS PRODUCT
# The updated kit is read as a platform folder, as the grade reads it, with
# the 943 ps settings and constraints.
SETTLE_ECO_TOP_INPUTS := $(addprefix $(SHIFT_ECO_TOP)/,6_final.odb final.def) $(SHIFT_ECO_SLICE_VIEWS) \
	$(SHIFT_ECO_SLICE)/final.gds

$(SETTLE_ECO_TOP)/eco.sig: $(SETTLE_ECO_TOP_INPUTS) $(GRADE_HOME)/ready FORCE
	$(call signature,$(SETTLE_ECO_TOP_INPUTS) flow/settle_eco.tcl flow/settle_eco/ssc_top.tcl flow/settings/settle_eco.tcl \
		flow/edits.tcl flow/eco_neighbours.py flow/gds_merge.py flow/corners.tcl flow/settings/ssc_top.tcl constraints/ssc_top.sdc \
		$(LAYOUT_COMMON) $(KIT_UPDATE_DIR)/kit_update.sig,release=1.5 level=ssc_top $(TOOL_VERSIONS))

$(SETTLE_ECO_TOP)/6_final.odb: $(SETTLE_ECO_TOP)/eco.sig
	@echo "release 1.5: settle ECO of the 943 ps top"
	@FLOW_HOME=$(abspath $(GRADE_HOME)) FLOW_DIR=$(CURDIR)/flow PROJECT_DIR=$(CURDIR) LEVEL=ssc_top \
		RESULTS=$(abspath $(SETTLE_ECO_TOP)) SDC=$(CURDIR)/constraints/ssc_top.sdc \
		SLICE_VIEW_DIR=$(abspath $(SHIFT_ECO_SLICE)/views) TOOL_HOOKS=$(CURDIR)/tools/layout SSC_MODE=layout \
		ECO_START=$(abspath $(SHIFT_ECO_TOP)/6_final.odb) ECO_EDITS=ssc_top \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) flow/settle_eco.tcl > $(SETTLE_ECO_TOP)/eco.log 2>&1 \
		|| { tail -n 30 $(SETTLE_ECO_TOP)/eco.log; exit 1; }
	@grep -h "^report: \(placed\|[0-9]* fill\|nets\|route\|cells\|setup\|hold\|wire\|held\)" $(SETTLE_ECO_TOP)/eco.log

$(addprefix $(SETTLE_ECO_TOP)/,final.def final.v final.gds final.spef changed_nets.txt): $(SETTLE_ECO_TOP)/6_final.odb
	@test -f $@

# The start for sign-off's frozen check: the product's final DEF
$(SETTLE_ECO_TOP)/start.def: $(SHIFT_ECO_TOP)/final.def
	@mkdir -p $(@D)
	@cp $< $@

# 1.20 GHZ GRADE
# The spare base and the metal-only ECO each take the settle edit on two
# spare gates, routed in rounds as the metal-only ECO's top is
# (flow/metal_eco.mk). Routed the other way round, the metal-only ECO's
# edit on the spare base with the settle edit, or both edits in one
# session, the router moved held nets' wiring.
# $(call settle_eco_round,FOLDER,BASE,SLICE,EDIT,NEIGHBOURS)
define settle_eco_round
$(1)/eco.sig: $(2)/11_final.odb $(2)/final.def $(3)/views/ssc_slice.lef $(3)/final.gds $(5) $(GRADE_FLOW)/ready FORCE
	$$(call signature,$(2)/11_final.odb $(2)/final.def $(3)/views/ssc_slice.lef \
		$(foreach corner,$(LAYOUT_CORNERS),$(3)/views/ssc_slice_$(corner).lib) $(3)/final.gds $(5) flow/metal_eco/$(4).tcl \
		$(METAL_ECO_SCRIPTS) $(GRADE_COMMON) $(call grade_settings,ssc_top) constraints/ssc_top_$(GRADE).sdc,\
		release=1.5 level=ssc_top edit=$(4) $(TOOL_VERSIONS))

$(1)/11_final.odb: $(1)/eco.sig
	@echo "release 1.5: edit $(4) on $(2) into $(1)"
	@$(call grade_env,ssc_top) RESULTS=$(abspath $(1)) SLICE_VIEW_DIR=$(abspath $(3)/views) \
		ECO_START=$(abspath $(2)/11_final.odb) ECO_EDITS=$(4) $(if $(5),ECO_NEIGHBOURS=$(abspath $(5))) \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(GRADE_FLOW)/metal_eco.tcl \
		> $(1)/eco.log 2>&1 || { tail -n 30 $(1)/eco.log; exit 1; }
	@grep -h "^report: \(route\|cells\|setup\|hold\|wire\|keep\|neighbours\|held\)\|^metal-only edit: \(spares\|nets\)" $(1)/eco.log

$(1)/neighbours.txt $(1)/changed_nets.txt $(1)/final.def: $(1)/11_final.odb
	@test -f $$@
endef

# $(call settle_eco_rounds,FOLDER,BASE,SLICE,EDIT)
define settle_eco_rounds
$(eval $(call settle_eco_round,$(1)/round1,$(2),$(3),$(4),))
$(eval $(call settle_eco_round,$(1)/round2,$(2),$(3),$(4),$(1)/round1/neighbours.txt))
$(eval $(call settle_eco_round,$(1),$(2),$(3),$(4),$(1)/round2/neighbours.txt))
endef

$(eval $(call settle_eco_rounds,$(SETTLE_ECO_GRADE_TOP),$(GRADE_TOP_DIR),$(GRADE_SLICE_DIR),settle_ssc_top))
$(eval $(call settle_eco_rounds,$(SETTLE_ECO_METAL_TOP),$(METAL_ECO_TOP_DIR),$(METAL_ECO_SLICE_DIR),settle_ssc_top))

# The nets changed from the spare base: both edits'
$(SETTLE_ECO_METAL_TOP)/changed_from_base.txt: $(METAL_ECO_TOP_DIR)/changed_nets.txt $(SETTLE_ECO_METAL_TOP)/changed_nets.txt
	@sort -u $^ > $@

$(SETTLE_ECO_DIR)/%/final.def $(SETTLE_ECO_DIR)/%/final.v $(SETTLE_ECO_DIR)/%/final.gds $(SETTLE_ECO_DIR)/%/final.spef: \
		$(SETTLE_ECO_DIR)/%/11_final.odb
	@test -f $@

SETTLE_ECO_FINAL = $(addprefix $(1)/,final.def final.v final.gds final.spef 1_synth.v)

# Each target makes all that its sign-off configuration reads from this
# release's folder: the layout's files, the patched top's synthesis and the
# design description (flow/settle_rtl.mk) with the RTL and bench it names.
.PHONY: settle-eco-top settle-eco-grade settle-eco-metal settle-eco
settle-eco-top: $(call SETTLE_ECO_FINAL,$(SETTLE_ECO_TOP)) $(SETTLE_ECO_TOP)/start.def \
	$(SETTLE_ECO_DIR)/designs/ssc_top.json
settle-eco-grade: $(call SETTLE_ECO_FINAL,$(SETTLE_ECO_GRADE_TOP)) $(SETTLE_ECO_DIR)/g$(GRADE)/designs/ssc_top.json
settle-eco-metal: $(call SETTLE_ECO_FINAL,$(SETTLE_ECO_METAL_TOP)) $(SETTLE_ECO_METAL_TOP)/changed_from_base.txt \
	$(SETTLE_ECO_DIR)/metal/designs/ssc_top.json
settle-eco: settle-eco-top settle-eco-grade settle-eco-metal

help::
	@echo "Settle ECO (release 1.5):"
	@echo "  settle-eco-top            the 943 ps product's top with one new gate, into $(SETTLE_ECO_TOP)"
	@echo "  settle-eco-grade          the 1.20 GHz spare base's top with one spare gate, into $(SETTLE_ECO_GRADE_TOP)"
	@echo "  settle-eco-metal          the same on the metal-only ECO's top, into $(SETTLE_ECO_METAL_TOP)"
	@echo "  settle-eco                all three"
