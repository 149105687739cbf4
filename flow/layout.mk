# LAYOUT
# Stages 2 to 7 of both levels, each a database saved under build/LEVEL.
# A stage reruns only when the content of its inputs changes, and then every
# later stage follows from its signature.
OPENROAD ?= openroad
LAYOUT_LEVELS := ssc_slice ssc_top
LAYOUT_COMMON := flow/platform.tcl flow/report.tcl $(LAYOUT_TOOL_FILES)
LAYOUT_CORNERS := SS FF TT

SLICE_VIEWS := $(SLICE_DIR)/views/ssc_slice.lef \
	$(foreach corner,$(LAYOUT_CORNERS),$(SLICE_DIR)/views/ssc_slice_$(corner).lib)

# $(call layout_env,LEVEL)
layout_env = FLOW_DIR=$(CURDIR)/flow PROJECT_DIR=$(CURDIR) LEVEL=$(1) \
	RESULTS=$(CURDIR)/$(BUILD)/$(1) NETLIST=$(CURDIR)/$(BUILD)/$(1)/1_synth.v \
	SDC=$(CURDIR)/constraints/$(1).sdc SLICE_VIEW_DIR=$(CURDIR)/$(SLICE_DIR)/views \
	TOOL_HOOKS=$(CURDIR)/tools/layout SSC_MODE=layout

# $(call layout_run,LEVEL,SCRIPT,LOG)
layout_run = $(call layout_env,$(1)) $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(2) > $(3) 2>&1 \
	|| { tail -n 30 $(3); exit 1; }

# $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUTS)
define layout_stage
$(BUILD)/$(1)/$(2).sig: $(filter $(BUILD)/%,$(4)) FORCE
	$$(call signature,$(4) $(3) $(LAYOUT_COMMON) flow/settings/$(1).tcl constraints/$(1).sdc,\
		level=$(1) stage=$(2) $(TOOL_VERSIONS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sig
	@echo "$(2) of $(1)"
	@$$(call layout_run,$(1),$(3),$(BUILD)/$(1)/$(2).log)
	@grep -h "^report:\|^chain\|^crossings\|^scan" $(BUILD)/$(1)/$(2).log || true
endef

$(eval $(call layout_stage,ssc_slice,2_floorplan,flow/floorplan_slice.tcl,$(SLICE_DIR)/1_synth.v))
$(eval $(call layout_stage,ssc_top,2_floorplan,flow/floorplan_top.tcl,$(TOP_DIR)/1_synth.v $(SLICE_VIEWS)))
$(eval $(call layout_stage,ssc_slice,3_pdn,flow/pdn_slice.tcl,$(SLICE_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,ssc_top,3_pdn,flow/pdn_top.tcl,$(TOP_DIR)/2_floorplan.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval \
	$(call layout_stage,$(level),4_scan,flow/scan_swap.tcl,$(BUILD)/$(level)/3_pdn.odb)))
$(foreach level,$(LAYOUT_LEVELS),$(eval \
	$(call layout_stage,$(level),5_gplace,flow/global_place.tcl,$(BUILD)/$(level)/4_scan.odb)))
$(foreach level,$(LAYOUT_LEVELS),$(eval \
	$(call layout_stage,$(level),6_stitch,flow/scan_stitch.tcl,$(BUILD)/$(level)/5_gplace.odb flow/scan_lib.tcl)))
$(foreach level,$(LAYOUT_LEVELS),$(eval \
	$(call layout_stage,$(level),7_dplace,flow/detail_place.tcl,$(BUILD)/$(level)/6_stitch.odb)))

# Netlist and DEF of the last stage come with its database
$(BUILD)/%/7_dplace.v $(BUILD)/%/7_dplace.def: $(BUILD)/%/7_dplace.odb
	@test -f $@

# ABSTRACT VIEWS
# The slice's timing views, one corner a session, and its abstract LEF,
# which the SS session writes. They come from the routed slice and its
# extracted wires, so that the top sees the built tree's latency.
SLICE_VIEW_SOURCES := $(SLICE_DIR)/11_final.odb $(SLICE_DIR)/final.spef

$(SLICE_DIR)/views/views.sig: $(SLICE_VIEW_SOURCES) FORCE
	$(call signature,$(SLICE_VIEW_SOURCES) flow/views.tcl $(LAYOUT_COMMON) flow/settings/ssc_slice.tcl \
		constraints/ssc_slice.sdc,corners=$(LAYOUT_CORNERS) $(TOOL_VERSIONS))

$(SLICE_DIR)/views/ssc_slice_%.lib: $(SLICE_DIR)/views/views.sig
	@echo "timing view of ssc_slice at $*"
	@CORNER=$* $(call layout_run,ssc_slice,flow/views.tcl,$(@D)/views_$*.log)

$(SLICE_DIR)/views/ssc_slice.lef: $(SLICE_DIR)/views/ssc_slice_SS.lib
	@test -f $@

# PICTURES
# About 1,200 pixels across at each level
$(SLICE_DIR)/7_dplace.png: IMAGE_RESOLUTION = 0.1
$(TOP_DIR)/7_dplace.png: IMAGE_RESOLUTION = 0.44
$(TOP_DIR)/7_dplace.png: IMAGE_MAP = Placement Density
$(BUILD)/%/7_dplace.png: $(BUILD)/%/7_dplace.def flow/image.tcl
	@echo "picture of $*"
	@QT_QPA_PLATFORM=offscreen $(call layout_env,$*) DEF=$(CURDIR)/$< IMAGE=$(CURDIR)/$@ \
		IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) IMAGE_MAP='$(IMAGE_MAP)' $(OPENROAD) -no_splash -gui -exit flow/image.tcl > $(@:.png=_png.log) 2>&1 \
		|| { tail -n 20 $(@:.png=_png.log); exit 1; }
	@test -s $@

# CLOCK TRIAL
# Prices a trial trunk from the clock pin to every slice on the placed top.
$(TOP_DIR)/clock_trunk.rpt: $(TOP_DIR)/7_dplace.odb flow/clock_trunk.tcl flow/settings/ssc_top.tcl tools/layout/trunk_estimate.tcl
	@echo "trial clock trunk of ssc_top"
	@$(call layout_run,ssc_top,flow/clock_trunk.tcl,$(TOP_DIR)/clock_trunk.log)
	@grep "^trunk" $(TOP_DIR)/clock_trunk.log > $@
	@grep "buffers" $@

# FLOORPLAN CHECK
# Holds the placed slice and the flow's settings to the floorplan and scan
# targets; CHECK_FLOORPLAN_DB names another database.
CHECK_FLOORPLAN_DB ?= $(SLICE_DIR)/7_dplace.odb

.PHONY: layout-slice layout-top views-slice pictures check-floorplan clock-trunk
layout-slice: $(SLICE_DIR)/7_dplace.odb
layout-top: $(TOP_DIR)/7_dplace.odb
views-slice: $(SLICE_VIEWS)
pictures: $(SLICE_DIR)/7_dplace.png $(TOP_DIR)/7_dplace.png
clock-trunk: $(TOP_DIR)/clock_trunk.rpt

check-floorplan: $(CHECK_FLOORPLAN_DB)
	@CHECK_DB=$(abspath $(CHECK_FLOORPLAN_DB)) $(call layout_env,ssc_slice) \
		$(LAYOUT_TOOL) -exit -no_splash flow/check_floorplan.tcl 2>&1 | grep -v "^read \|ODB-0227\|ODB-0394"; \
		exit $${PIPESTATUS[0]}

# DOCUMENT PICTURES
# Smaller copies for the README and the run records, committed with this rule
# as their generator.
doc/images/%_placed.png: IMAGE_RESOLUTION = 0.25
doc/images/ssc_top_placed.png: IMAGE_RESOLUTION = 0.9
doc/images/ssc_top_placed.png: IMAGE_MAP = Placement Density
doc/images/%_placed.png: $(BUILD)/%/7_dplace.def flow/image.tcl
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen $(call layout_env,$*) DEF=$(CURDIR)/$< IMAGE=$(CURDIR)/$@ \
		IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) IMAGE_MAP='$(IMAGE_MAP)' $(OPENROAD) -no_splash -gui -exit flow/image.tcl \
		> $(BUILD)/$*/doc_image.log 2>&1 || { tail -n 20 $(BUILD)/$*/doc_image.log; exit 1; }
	@test -s $@

.PHONY: doc-images
doc-images: doc/images/ssc_slice_placed.png doc/images/ssc_top_placed.png

# CLOCK TREE TO GDS
# Stages 8 to 11 of both levels. From the tree on each stage times the slow
# and the fast corner in one session. The final stage fills the rows, writes
# the DEF and netlist that sign-off reads and streams the GDS. The top builds
# its own clock structure around the slices, and its GDS takes in the
# slice's for the eight instances.
BACKEND_COMMON := flow/corners.tcl flow/edits.tcl flow/scan_order.tcl flow/scan_lib.tcl $(wildcard tools/layout/hooks/*.tcl)
CLOCK_TREE_SCRIPT_ssc_slice := flow/cts.tcl
CLOCK_TREE_SCRIPT_ssc_top := flow/cts_top.tcl
FINAL_INPUTS_ssc_top := $(SLICE_DIR)/final.gds

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),8_cts,$(CLOCK_TREE_SCRIPT_$(level)),\
	$(BUILD)/$(level)/7_dplace.odb $(BACKEND_COMMON))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),9_groute,flow/global_route.tcl,\
	$(BUILD)/$(level)/8_cts.odb $(BACKEND_COMMON))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),10_droute,flow/detail_route.tcl,\
	$(BUILD)/$(level)/9_groute.odb $(BACKEND_COMMON))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),11_final,flow/finish.tcl,\
	$(BUILD)/$(level)/10_droute.odb $(BACKEND_COMMON) flow/gds_merge.py $(FINAL_INPUTS_$(level)))))

$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.gds $(BUILD)/%/final.spef: $(BUILD)/%/11_final.odb
	@test -f $@

SLICE_FINAL := $(addprefix $(SLICE_DIR)/final.,def v gds spef)
TOP_FINAL := $(addprefix $(TOP_DIR)/final.,def v gds spef)

.PHONY: route-slice final-slice route-top final-top
route-slice: $(SLICE_DIR)/10_droute.odb
final-slice: $(SLICE_FINAL)
route-top: $(TOP_DIR)/10_droute.odb
final-top: $(TOP_FINAL)

# CLOCK REPORT
# Insertion and skew of the core clock over every register and macro clock
# pin of both levels, on flat timing of the routed netlists at the slow
# corner. A run that ends without its verdict line fails.
CLOCK_DIR := $(BUILD)/clock
CLOCK_INSERTION_LIMIT ?= 600
CLOCK_SKEW_LIMIT ?= 100

# $(call clock_report,TOP_FOLDER,SLICE_FOLDER,OUT_FOLDER)
define clock_report
	@mkdir -p $(3)
	@rm -f $(3)/clock_report.txt
	@echo "clock report of the routed top in $(1), flat, at SS"
	@$(call layout_env,ssc_top) TOP_NETLIST=$(CURDIR)/$(1)/final.v TOP_SPEF=$(CURDIR)/$(1)/final.spef \
		SLICE_NETLIST=$(CURDIR)/$(2)/final.v SLICE_SPEF=$(CURDIR)/$(2)/final.spef CLOCK=clk \
		INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) REPORT=$(CURDIR)/$(3)/clock_report.txt \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) flow/clock_report.tcl > $(3)/clock_report.log 2>&1; \
		status=$$?; cat $(3)/clock_report.txt 2>/dev/null || tail -n 20 $(3)/clock_report.log; \
		grep -q "^verdict: PASS" $(3)/clock_report.txt 2>/dev/null && [ $$status -eq 0 ]
endef

.PHONY: clock-report
clock-report: $(TOP_FINAL) $(SLICE_FINAL)
	$(call clock_report,$(TOP_DIR),$(SLICE_DIR),$(CLOCK_DIR))

# POWER SOURCES
# The bumps of the top's grid as sign-off's feed points, written into its
# configuration by flow/power_sources.py.
.PHONY: power-sources
power-sources: $(TOP_DIR)/3_pdn.odb
	@python3 flow/power_sources.py --bumps $(TOP_DIR)/3_pdn.bumps --config signoff/ssc_top.toml

help::
	@echo "Top from the tree on:"
	@echo "  route-top, final-top      the top's tree and routing, and its final DEF, netlist and GDS"
	@echo "  clock-report              insertion and skew of clk over both levels, flat, on the routed top"
	@echo "  power-sources             the top's bumps as sign-off's feed points in signoff/ssc_top.toml"
