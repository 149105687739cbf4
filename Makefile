SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# SETTINGS
THREADS ?= 8
# The netlist that the slice's layout starts from: normal, or kitupdate for a
# trial of the kit update's cell set in a build folder of its own
SLICE_VARIANT ?= normal
LINES ?= 64
BUILD ?= build
CONSTRAINTS ?= constraints

SLICE_DIR := $(BUILD)/ssc_slice
TOP_DIR := $(BUILD)/ssc_top
EQ_DIR := $(BUILD)/equivalence

# SOURCES
# The files that each level's top reaches through the names it uses
SLICE_RTL := $(shell python3 flow/rtl_files.py ssc_slice $(wildcard rtl/*.sv))
TOP_RTL := $(shell python3 flow/rtl_files.py ssc_top $(wildcard rtl/*.sv) 2>/dev/null)
PORT_HELPER := /opt/signoff/sdc.tcl

# Timing view and abstract of the routed slice, which the top is always
# synthesized on, so that its netlist does not depend on what the build
# folder held
SLICE_VIEW_LIB ?= $(SLICE_DIR)/views/ssc_slice_SS.lib
SLICE_VIEW_LEF ?= $(SLICE_DIR)/views/ssc_slice.lef
TOP_VIEWS = $(SLICE_VIEW_LIB) $(SLICE_VIEW_LEF)

# SIGNATURES
# Each stage depends on a signature file that holds the settings and the
# sha256 of every input. It is rewritten only when that content changes, so
# a file that was touched but not changed rebuilds nothing.
# $(call signature,FILES,WORDS)
define signature
	@mkdir -p $(@D)
	@{ printf '%s\n' $(foreach word,$(2),'$(word)'); sha256sum $(1) /dev/null; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include flow/layout.mk
-include flow/handoff.mk
-include flow/eco.mk
-include flow/pictures.mk
-include flow/paths.mk
-include flow/clock_groups.mk
-include model/Makefile.inc
include tests/checks.mk
-include tests/pins/pins.mk
-include tests/grade.mk

# SYNTHESIS
# $(call synthesis_stage,LEVEL,OUT,VARIANT,RTL,VIEWS)
define synthesis_stage
$(2)/1_synth.sig: $(filter $(BUILD)/%,$(5)) FORCE
	$$(call signature,$(4) $(CONSTRAINTS)/$(1).sdc $(SYNTH_SCRIPT) tools/tools.mk $(PORT_HELPER) $(5) $(SYNTH_KIT),\
		level=$(1) variant=$(3) lines=$(LINES) $(TOOL_VERSIONS))

$(2)/1_synth.v: $(2)/1_synth.sig
	@test -n '$(4)' || { echo "no RTL reaches $(1)"; exit 1; }
	@rm -f $$@
	@echo "synthesis of $(1), $(3)$(if $(filter ssc_top,$(1)),$(if $(5),, with the slice as a black box)), into $(2)"
	@$$(call synthesize,$(1),$(2),$(3),$(4),$(filter %.lib,$(5)),$(filter %.lef,$(5))) \
		> $(2)/1_synth.log 2>&1 || { tail -n 40 $(2)/1_synth.log; exit 1; }
	@grep -h "FLOW-040" $(2)/1_synth.log
	@cat $(2)/1_synth_counts.txt
endef

$(eval $(call synthesis_stage,ssc_slice,$(SLICE_DIR),$(SLICE_VARIANT),$(SLICE_RTL),))
$(eval $(call synthesis_stage,ssc_slice,$(SLICE_DIR)/kitupdate,kitupdate,$(SLICE_RTL),))
$(eval $(call synthesis_stage,ssc_top,$(TOP_DIR),normal,$(TOP_RTL),$(TOP_VIEWS)))
$(eval $(call synthesis_stage,ssc_top,$(TOP_DIR)/kitupdate,kitupdate,$(TOP_RTL),$(TOP_VIEWS)))

.PHONY: synth-slice synth-top synth-slice-kitupdate synth-top-kitupdate
synth-slice: $(SLICE_DIR)/1_synth.v
synth-top: $(TOP_DIR)/1_synth.v
synth-slice-kitupdate: $(SLICE_DIR)/kitupdate/1_synth.v
synth-top-kitupdate: $(TOP_DIR)/kitupdate/1_synth.v

# EQUIVALENCE
# The slice's netlist against its RTL, with the scan enable held low and the
# scan outputs taken off both sides. The layout flow's last netlist is the
# default once that flow is present.
ifneq ($(wildcard flow/layout.mk),)
EQ_SLICE_NETLIST ?= $(SLICE_DIR)/7_dplace.v
else
EQ_SLICE_NETLIST ?= $(SLICE_DIR)/1_synth.v
endif

# $(call equivalence_stage,NAME,NETLIST)
define equivalence_stage
$(EQ_DIR)/$(1)/job.sig: FORCE
	$$(call signature,$(2) $(SLICE_DIR)/1_synth.v $(SLICE_RTL) $(EQ_INPUTS),\
		lines=$(LINES) $(EQ_WORDS) $(TOOL_VERSIONS))

$(EQ_DIR)/$(1)/pass: $(EQ_DIR)/$(1)/job.sig $(2) $(SLICE_DIR)/1_synth.v
	@rm -f $$@
	@echo "equivalence of $(2) against the slice RTL in $(EQ_DIR)/$(1)"
	$$(call equivalence,ssc_slice,$(SLICE_RTL),$(2),$(SLICE_DIR)/1_synth_stages,$(EQ_DIR)/$(1))
	@touch $$@
endef

$(eval $(call equivalence_stage,ssc_slice,$(EQ_SLICE_NETLIST)))
$(eval $(call equivalence_stage,ssc_slice_synth,$(SLICE_DIR)/1_synth.v))

.PHONY: equiv-slice equiv-slice-synth
equiv-slice: $(EQ_DIR)/ssc_slice/pass
equiv-slice-synth: $(EQ_DIR)/ssc_slice_synth/pass

# RELEASE 1.2
-include flow/shift_eco.mk

# RELEASE 1.3: THE 1.20 GHZ GRADE
-include flow/grade.mk
-include flow/metal_eco.mk

# RELEASE 1.5
-include flow/settle_rtl.mk
-include flow/settle_eco.mk
-include tests/settle_eco.mk

# CONSTRAINT CHECK
# Fails on an unconstrained endpoint or a constraint that matches nothing,
# in the synthesis log and on the placed slice. The check needs the stitched
# chains, since a scan input that nothing drives yet is an open endpoint.
CHECK_SLICE_ODB ?= $(SLICE_DIR)/7_dplace.odb

.PHONY: check-constraints-slice
check-constraints-slice: $(SLICE_DIR)/1_synth.v $(CHECK_SLICE_ODB)
	$(call check_constraints,ssc_slice,$(SLICE_DIR)/1_synth.log,$(CHECK_SLICE_ODB),$(SLICE_DIR)/check_constraints)

# HELP
# Other makefiles may add their own lines with help::
.PHONY: help
help::
	@echo "Targets:"
	@echo "  synth-slice               synthesize ssc_slice into $(SLICE_DIR)/1_synth.v"
	@echo "  synth-top                 synthesize ssc_top into $(TOP_DIR)/1_synth.v on the routed slice's views"
	@echo "  synth-slice-kitupdate     the slice without the cells that the kit update withdraws"
	@echo "  synth-top-kitupdate       the top without those cells"
	@echo "  equiv-slice               prove $(EQ_SLICE_NETLIST) equal to the slice RTL"
	@echo "  equiv-slice-synth         prove $(SLICE_DIR)/1_synth.v equal to the slice RTL"
	@echo "  check-constraints-slice   fail on unconstrained endpoints or constraints that match nothing"
	@echo "  layout-slice, layout-top  floorplan to detailed placement ($(BUILD)/LEVEL/7_dplace.odb)"
	@echo "  views-slice               the placed slice's abstract and timing views for the top"
	@echo "  pictures                  layout pictures of both levels"
	@echo "  clock-trunk               trial clock trunk of the placed top"
	@echo "  check-floorplan           hold the placed slice to the floorplan and scan targets"
	@echo "  model                     the ordering models (not in CI)"
	@echo "  ci                        the landing checks (tests/ci.sh)"
	@echo "  help                      this list"
	@echo "Variables: THREADS=$(THREADS) LINES=$(LINES) BUILD=$(BUILD) CONSTRAINTS=$(CONSTRAINTS)"
	@echo "Tools: see tools/README.rst"

# LANDING CHECKS
.PHONY: ci
ci:
	@bash tests/ci.sh

# SIGN-OFF
# Every level from RTL to GDS, each level's whole sign-off run under the
# release bars (the slice first, since the top's needs it), the kit update
# ECO of each level on its signed-off database and then the shift ECO on
# the kit update's, each with its own runs, then the project's own checks
# of the routed design before and after each ECO, the 1.20 GHz grade from
# synthesis with its own runs and checks, and the hand-off views of all
# four sets; then release 1.4: the metal-only ECO of the grade's spare
# base at each level with its two whole runs, its trial, the top's
# one-spare dry run, setup paths, the spares it left (which its hand-off
# set lists) and hand-off set, and the ECO's own checks; last release
# 1.5: the settle ECO of the 943 ps product's top and of the grade's two
# tops, their three whole runs, own checks and hand-off sets.
SIGNOFF_JOBS ?= 8
.PHONY: signoff
signoff:
	$(MAKE) final-slice
	signoff run signoff/ssc_slice.toml --release -j $(SIGNOFF_JOBS)
	$(MAKE) final-top
	signoff run signoff/ssc_top.toml --release -j $(SIGNOFF_JOBS)
	$(MAKE) eco-slice
	signoff run signoff/ssc_slice_eco.toml --release -j $(SIGNOFF_JOBS)
	$(MAKE) eco-top
	signoff run signoff/ssc_top_eco.toml --release -j $(SIGNOFF_JOBS)
	$(MAKE) shift-eco-slice
	signoff run signoff/ssc_slice_shift_eco.toml --release -j $(SIGNOFF_JOBS)
	$(MAKE) shift-eco-top
	signoff run signoff/ssc_top_shift_eco.toml --release -j $(SIGNOFF_JOBS)
	$(MAKE) check-flat-timing check-slvt check-floorplan-top check-floorplan-routed clock-report
	$(MAKE) check-latency check-lines48 check-scan-slice check-scan-top check-eco hold-ends cell-kinds clock-groups setup-paths
	$(MAKE) check-shift-eco check-shift-power
	$(MAKE) grade
	signoff run signoff/ssc_slice_1200.toml --release -j $(SIGNOFF_JOBS)
	signoff run signoff/ssc_top_1200.toml --release -j $(SIGNOFF_JOBS)
	$(MAKE) check-grade check-grade-pin-tables grade-flat-placed grade-flat-cts grade-flat-groute
	$(MAKE) grade-slice-budgets grade-cell-kinds grade-setup-paths
	$(MAKE) metal-eco-trial metal-eco
	signoff run signoff/ssc_slice_1200_metal_eco.toml --release -j $(SIGNOFF_JOBS)
	signoff run signoff/ssc_top_1200_metal_eco.toml --release -j $(SIGNOFF_JOBS)
	$(MAKE) metal-eco-dry-top
	$(MAKE) metal-eco-setup-paths check-metal-eco-spares
	$(MAKE) handoff handoff-eco handoff-shift-eco handoff-1200 handoff-1200-metal-eco
	$(MAKE) check-handoff check-handoff-eco check-handoff-shift-eco check-handoff-1200 check-handoff-1200-metal-eco
	bash tests/xcheck/run.sh
	bash tests/reset/run.sh
	$(MAKE) check-metal-eco
	$(MAKE) settle-eco
	signoff run signoff/ssc_top_settle_eco.toml --release -j $(SIGNOFF_JOBS)
	signoff run signoff/ssc_top_1200_settle_eco.toml --release -j $(SIGNOFF_JOBS)
	signoff run signoff/ssc_top_1200_metal_settle_eco.toml --release -j $(SIGNOFF_JOBS)
	$(MAKE) check-settle-eco
	$(MAKE) handoff-settle-eco handoff-1200-settle-eco handoff-1200-metal-settle-eco
	$(MAKE) check-handoff-settle-eco check-handoff-1200-settle-eco check-handoff-1200-metal-settle-eco
