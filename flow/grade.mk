# THE 1.20 GHZ GRADE
# Release 1.3 implements both levels again at a core period of 833 ps, on
# the updated kit, from release 1.2's RTL (rtl/ with the shift ECO's patch,
# applied to a copy by flow/shift_eco.mk). Everything is written under
# $(GRADE_DIR); the 943 ps grade's folders and stages are not touched.
#
# The stages are the 943 ps grade's own scripts. Two things differ:
# - FLOW_HOME names a copy of the platform's folder in which the Liberty,
#   the cells' LEF, the wire values and the extraction rules are the
#   updated kit's (links, written by the rule below), so that every script
#   reads the updated kit where it reads the kit.
# - FLOW_DIR names a copy of flow/ in which each level's settings are the
#   943 ps grade's followed by the grade's own (flow/settings/LEVEL_1200.tcl).
GRADE := 1200
GRADE_DIR := $(BUILD)/g$(GRADE)
GRADE_SLICE_DIR := $(GRADE_DIR)/ssc_slice
GRADE_TOP_DIR := $(GRADE_DIR)/ssc_top
GRADE_FLOW := $(GRADE_DIR)/flow
GRADE_HOME := $(GRADE_DIR)/home
GRADE_KIT := $(GRADE_HOME)/platforms/asap7

# UPDATED KIT AS A PLATFORM FOLDER
# Every entry of the installed platform is linked, except the Liberty, the
# cells' LEF, setRC.tcl and the extraction rules, which link to the kit
# update's files.
$(GRADE_HOME)/home.sig: $(KIT_UPDATE) FORCE
	$(call signature,$(KIT_UPDATE_DIR)/kit_update.sig flow/grade.mk,kit=$(KIT_DIR))

$(GRADE_HOME)/ready: $(GRADE_HOME)/home.sig
	@rm -rf $(GRADE_HOME)/platforms && mkdir -p $(GRADE_KIT)/lib/NLDM $(GRADE_KIT)/lef
	@for entry in $(KIT_DIR)/*; do \
		case "$$(basename $$entry)" in lib|lef|setRC.tcl|rcx_patterns.rules) ;; \
		*) ln -s $$entry $(GRADE_KIT)/ ;; esac; done
	@for file in $(abspath $(KIT_UPDATE_DIR))/lib/*; do ln -s $$file $(GRADE_KIT)/lib/NLDM/; done
	@for file in $(KIT_DIR)/lef/*; do ln -s $$file $(GRADE_KIT)/lef/; done
	@for file in $(abspath $(KIT_UPDATE_DIR))/lef/*; do ln -sfn $$file $(GRADE_KIT)/lef/; done
	@ln -s $(abspath $(KIT_UPDATE_DIR))/setRC.tcl $(abspath $(KIT_UPDATE_DIR))/rcx_patterns.rules $(GRADE_KIT)/
	@test "$$(ls $(GRADE_KIT)/lib/NLDM | wc -l)" -eq "$$(ls $(KIT_UPDATE_DIR)/lib | wc -l)"
	@echo "updated kit as a platform folder in $(GRADE_KIT)"
	@touch $@

# FLOW COPY
# The patches in flow/grade/ are applied to the copy; each must apply
# exactly, without offset or fuzz.
GRADE_PATCHES := $(wildcard flow/grade/*.patch)
GRADE_SCRIPTS := $(wildcard flow/*.tcl) flow/gds_merge.py $(GRADE_PATCHES)
GRADE_FLOW_SOURCES := $(GRADE_SCRIPTS) \
	$(foreach level,$(LAYOUT_LEVELS),flow/settings/$(level).tcl flow/settings/$(level)_$(GRADE).tcl)

$(GRADE_FLOW)/flow.sig: FORCE
	$(call signature,$(GRADE_FLOW_SOURCES) flow/grade.mk,)

$(GRADE_FLOW)/ready: $(GRADE_FLOW)/flow.sig
	@rm -rf $(GRADE_FLOW)/settings && mkdir -p $(GRADE_FLOW)/settings
	@for file in $(wildcard flow/*.tcl) flow/gds_merge.py; do cp $$file $(GRADE_FLOW)/; done
	@for level in $(LAYOUT_LEVELS); do \
		{ cat flow/settings/$$level.tcl; echo; echo "# THE $(GRADE) GRADE"; cat flow/settings/$${level}_$(GRADE).tcl; } \
			> $(GRADE_FLOW)/settings/$$level.tcl; done
	@for patch in $(GRADE_PATCHES); do \
		patch --batch --forward -p1 -d $(GRADE_FLOW) < $$patch > $(GRADE_FLOW)/patch.log 2>&1 \
			|| { cat $(GRADE_FLOW)/patch.log; exit 1; }; \
		if grep -q "offset\|fuzz" $(GRADE_FLOW)/patch.log; then cat $(GRADE_FLOW)/patch.log; exit 1; fi; done
	@touch $@

# $(call grade_env,LEVEL)
grade_env = FLOW_HOME=$(abspath $(GRADE_HOME)) FLOW_DIR=$(abspath $(GRADE_FLOW)) PROJECT_DIR=$(CURDIR) LEVEL=$(1) \
	RESULTS=$(abspath $(GRADE_DIR)/$(1)) NETLIST=$(abspath $(GRADE_DIR)/$(1)/1_synth.v) \
	SDC=$(CURDIR)/constraints/$(1)_$(GRADE).sdc SLICE_VIEW_DIR=$(abspath $(GRADE_SLICE_DIR)/views) \
	TOOL_HOOKS=$(CURDIR)/tools/layout SSC_MODE=layout PIN_TABLE=$(CURDIR)/$(GRADE_PIN_TABLE_$(1))

# $(call grade_run,LEVEL,SCRIPT,LOG)
grade_run = $(call grade_env,$(1)) $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(GRADE_FLOW)/$(notdir $(2)) > $(3) 2>&1 \
	|| { tail -n 30 $(3); exit 1; }

# A stage's signature holds its own script, the scripts that every stage
# sources, the patches, and its level's settings.
GRADE_COMMON := $(LAYOUT_COMMON) $(BACKEND_COMMON) flow/pin_copy.tcl flow/spares.tcl flow/gds_merge.py $(GRADE_PATCHES) \
	$(KIT_UPDATE_DIR)/kit_update.sig
grade_settings = flow/settings/$(1).tcl flow/settings/$(1)_$(GRADE).tcl

# $(call grade_stage,LEVEL,STAGE,SCRIPT,INPUTS)
define grade_stage
$(GRADE_DIR)/$(1)/$(2).sig: $(filter $(BUILD)/%,$(4)) $(GRADE_HOME)/ready $(GRADE_FLOW)/ready FORCE
	$$(call signature,$(4) $(3) $(GRADE_COMMON) $(call grade_settings,$(1)) constraints/$(1)_$(GRADE).sdc,\
		grade=$(GRADE) level=$(1) stage=$(2) $(TOOL_VERSIONS))

$(GRADE_DIR)/$(1)/$(2).odb: $(GRADE_DIR)/$(1)/$(2).sig
	@echo "$(GRADE) grade: $(2) of $(1)"
	@$$(call grade_run,$(1),$(3),$(GRADE_DIR)/$(1)/$(2).log)
	@grep -h "^report:\|^chain\|^crossings\|^scan" $(GRADE_DIR)/$(1)/$(2).log || true
endef

# DESIGN DESCRIPTIONS
# Release 1.2's RTL, the grade's clock period and its constraints
GRADE_DESIGNS := $(GRADE_DIR)/designs/ssc_slice.json $(GRADE_DIR)/designs/ssc_top.json

$(GRADE_DIR)/designs/%.json: designs/%.json flow/shift_eco_design.py constraints/%_$(GRADE).sdc $(SHIFT_ECO_RTL_DIR)/patched
	@mkdir -p $(@D)
	@python3 flow/shift_eco_design.py --design $< --rtl $(SHIFT_ECO_RTL_DIR) --clock clk=0.833 \
		--sdc constraints/$*_$(GRADE).sdc --out $@

.PHONY: grade-designs
grade-designs: $(GRADE_DESIGNS)

# SYNTHESIS
# Both levels from release 1.2's RTL without the cells that the kit update
# withdraws, against the grade's constraints. The top is synthesized on the
# grade's routed slice views.
GRADE_SLICE_VIEWS := $(GRADE_SLICE_DIR)/views/ssc_slice.lef \
	$(foreach corner,$(LAYOUT_CORNERS),$(GRADE_SLICE_DIR)/views/ssc_slice_$(corner).lib)

# $(call grade_synthesis,LEVEL,RTL,VIEWS)
define grade_synthesis
$(GRADE_DIR)/$(1)/1_synth.sig: $(filter $(BUILD)/%,$(3)) $(SHIFT_ECO_RTL_DIR)/patched FORCE
	$$(call signature,$(2) constraints/$(1)_$(GRADE).sdc $(SYNTH_SCRIPT) tools/tools.mk $(PORT_HELPER) $(3) $(SYNTH_KIT),\
		grade=$(GRADE) level=$(1) variant=kitupdate lines=$(LINES) $(TOOL_VERSIONS))

$(GRADE_DIR)/$(1)/1_synth.v: $(GRADE_DIR)/$(1)/1_synth.sig
	@rm -f $$@
	@echo "$(GRADE) grade: synthesis of $(1)"
	@$$(call synthesize,$(1),$(GRADE_DIR)/$(1),kitupdate,$(2),$(filter %.lib,$(3)),$(filter %.lef,$(3)),constraints/$(1)_$(GRADE).sdc) \
		> $(GRADE_DIR)/$(1)/1_synth.log 2>&1 || { tail -n 40 $(GRADE_DIR)/$(1)/1_synth.log; exit 1; }
	@cat $(GRADE_DIR)/$(1)/1_synth_counts.txt
endef

$(eval $(call grade_synthesis,ssc_slice,$(SHIFT_ECO_SLICE_RTL),))
$(eval $(call grade_synthesis,ssc_top,$(SHIFT_ECO_TOP_RTL),$(GRADE_SLICE_DIR)/views/ssc_slice_SS.lib $(GRADE_SLICE_DIR)/views/ssc_slice.lef))

# PIN TABLES
# Both levels keep the pins of release 1.2's layouts: the processor connects
# to the top's, and the top's L2 pins line up with the slice's. The tables
# in flow/pins are generated from those layouts by grade-pin-tables and
# committed, so that the grade's floorplans need no build of release 1.2;
# check-grade-pin-tables writes them again and fails on any difference.
GRADE_PIN_SOURCE_ssc_slice := $(BUILD)/shift_eco/ssc_slice/final.def
GRADE_PIN_SOURCE_ssc_top := $(BUILD)/shift_eco/ssc_top/final.def
GRADE_PIN_TABLE_ssc_slice := flow/pins/ssc_slice.pins
GRADE_PIN_TABLE_ssc_top := flow/pins/ssc_top.pins

.PHONY: grade-pin-tables check-grade-pin-tables
grade-pin-tables: $(GRADE_PIN_SOURCE_ssc_slice) $(GRADE_PIN_SOURCE_ssc_top)
	@mkdir -p flow/pins
	@$(foreach level,$(LAYOUT_LEVELS),python3 flow/pin_table.py $(GRADE_PIN_SOURCE_$(level)) $(GRADE_PIN_TABLE_$(level)) &&) true

check-grade-pin-tables: $(GRADE_PIN_SOURCE_ssc_slice) $(GRADE_PIN_SOURCE_ssc_top)
	@mkdir -p $(GRADE_DIR)/checks/pin_tables
	@failed=0; for level in $(LAYOUT_LEVELS); do \
		case $$level in ssc_slice) source=$(GRADE_PIN_SOURCE_ssc_slice) ;; *) source=$(GRADE_PIN_SOURCE_ssc_top) ;; esac; \
		python3 flow/pin_table.py $$source $(GRADE_DIR)/checks/pin_tables/$$level.pins > /dev/null || failed=1; \
		if cmp -s $(GRADE_DIR)/checks/pin_tables/$$level.pins flow/pins/$$level.pins; then \
			echo "PASS pin table $$level: flow/pins/$$level.pins as written from $$source"; \
		else echo "FAIL pin table $$level: flow/pins/$$level.pins differs from $$source"; failed=1; fi; \
	done; exit $$failed

# FLOORPLAN TO GDS
GRADE_FINAL_INPUTS_ssc_top := $(GRADE_SLICE_DIR)/final.gds
GRADE_VIEWS_ssc_top := $(GRADE_SLICE_VIEWS)

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call grade_stage,$(level),2_floorplan,flow/floorplan_$(subst ssc_,,$(level)).tcl,\
	$(GRADE_DIR)/$(level)/1_synth.v $(GRADE_VIEWS_$(level)) $(GRADE_PIN_TABLE_$(level)))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call grade_stage,$(level),3_pdn,flow/pdn_$(subst ssc_,,$(level)).tcl,\
	$(GRADE_DIR)/$(level)/2_floorplan.odb)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call grade_stage,$(level),4_scan,flow/scan_swap.tcl,$(GRADE_DIR)/$(level)/3_pdn.odb)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call grade_stage,$(level),5_gplace,flow/global_place.tcl,$(GRADE_DIR)/$(level)/4_scan.odb)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call grade_stage,$(level),6_stitch,flow/scan_stitch.tcl,$(GRADE_DIR)/$(level)/5_gplace.odb)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call grade_stage,$(level),7_dplace,flow/detail_place.tcl,$(GRADE_DIR)/$(level)/6_stitch.odb)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call grade_stage,$(level),8_cts,$(CLOCK_TREE_SCRIPT_$(level)),$(GRADE_DIR)/$(level)/7_dplace.odb)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call grade_stage,$(level),9_groute,flow/global_route.tcl,$(GRADE_DIR)/$(level)/8_cts.odb)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call grade_stage,$(level),10_droute,flow/detail_route.tcl,$(GRADE_DIR)/$(level)/9_groute.odb)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call grade_stage,$(level),11_final,flow/finish.tcl,\
	$(GRADE_DIR)/$(level)/10_droute.odb $(GRADE_FINAL_INPUTS_$(level)))))

$(GRADE_DIR)/%/7_dplace.def $(GRADE_DIR)/%/7_dplace.v: $(GRADE_DIR)/%/7_dplace.odb
	@test -f $@

$(GRADE_DIR)/%/final.def $(GRADE_DIR)/%/final.v $(GRADE_DIR)/%/final.gds $(GRADE_DIR)/%/final.spef: $(GRADE_DIR)/%/11_final.odb
	@test -f $@

# SLICE VIEWS
# One session a corner, from the routed slice and its extracted wires
$(GRADE_SLICE_DIR)/views/views.sig: $(GRADE_SLICE_DIR)/11_final.odb $(GRADE_SLICE_DIR)/final.spef FORCE
	$(call signature,$(GRADE_SLICE_DIR)/11_final.odb $(GRADE_SLICE_DIR)/final.spef flow/views.tcl $(GRADE_COMMON) \
		$(call grade_settings,ssc_slice) constraints/ssc_slice_$(GRADE).sdc,grade=$(GRADE) corners=$(LAYOUT_CORNERS) $(TOOL_VERSIONS))

$(GRADE_SLICE_DIR)/views/ssc_slice_%.lib: $(GRADE_SLICE_DIR)/views/views.sig
	@echo "$(GRADE) grade: timing view of ssc_slice at $*"
	@CORNER=$* $(call grade_run,ssc_slice,flow/views.tcl,$(@D)/views_$*.log)

$(GRADE_SLICE_DIR)/views/ssc_slice.lef: $(GRADE_SLICE_DIR)/views/ssc_slice_SS.lib
	@test -f $@

GRADE_SLICE_FINAL := $(addprefix $(GRADE_SLICE_DIR)/final.,def v gds spef)
GRADE_TOP_FINAL := $(addprefix $(GRADE_TOP_DIR)/final.,def v gds spef)

.PHONY: grade-synth-slice grade-place-slice grade-slice grade-views-slice grade-synth-top grade-place-top grade-top grade
grade-synth-slice: $(GRADE_SLICE_DIR)/1_synth.v
grade-place-slice: $(GRADE_SLICE_DIR)/7_dplace.def
grade-slice: $(GRADE_SLICE_FINAL)
grade-views-slice: $(GRADE_SLICE_VIEWS)
grade-synth-top: $(GRADE_TOP_DIR)/1_synth.v
grade-place-top: $(GRADE_TOP_DIR)/7_dplace.def
grade-top: $(GRADE_TOP_FINAL)
grade: grade-designs grade-slice grade-top

help::
	@echo "The 1.20 GHz grade (release 1.3), under $(GRADE_DIR):"
	@echo "  grade-synth-slice, grade-place-slice, grade-slice   the slice's synthesis, placement, and GDS"
	@echo "  grade-views-slice         the routed slice's abstract and timing views"
	@echo "  grade-synth-top, grade-place-top, grade-top         the same for the top"
	@echo "  grade-designs             both levels' design descriptions for sign-off"
	@echo "  grade                     both levels to GDS, and the design descriptions"

# POWER SOURCES
# The grade's bumps as sign-off's feed points in its top configuration
.PHONY: grade-power-sources
grade-power-sources: $(GRADE_TOP_DIR)/3_pdn.odb
	@python3 flow/power_sources.py --bumps $(GRADE_TOP_DIR)/3_pdn.bumps --config signoff/ssc_top_$(GRADE).toml

help::
	@echo "  grade-pin-tables          both levels' pin tables in flow/pins from release 1.2's layouts"
	@echo "  check-grade-pin-tables    the committed pin tables against release 1.2's layouts"
	@echo "  grade-power-sources       the grade top's bumps as sign-off's feed points in signoff/ssc_top_$(GRADE).toml"
