# HAND-OFF VIEWS
# Each level's set is written from its routed database as it stands, so
# these targets build no layout stage and fail on a source file that is
# missing. HANDOFF_SET names the set, and the source folders may point at
# another run's databases, such as the ECO's.
HANDOFF_SET ?= frozen
HANDOFF_SLICE_DIR ?= $(SLICE_DIR)
HANDOFF_TOP_DIR ?= $(TOP_DIR)
HANDOFF_DB ?= 11_final
# The updated kit's folder, for a set timed and extracted on it
HANDOFF_KIT ?=
# The suffix of the constraints' file name for a set after the shift ECO
HANDOFF_SDC_SUFFIX ?=
# A folder of spare lists (LEVEL.spares) for a set whose base has spares
HANDOFF_SPARES ?=
HANDOFF_DIR = $(BUILD)/handoff/$(HANDOFF_SET)
HANDOFF_WORK = $(HANDOFF_DIR)/work

HANDOFF_SOURCE_FILES := $(HANDOFF_DB).odb final.v final.def final.gds
HANDOFF_SPEF_CORNERS := SS TT FF
HANDOFF_PHYSICAL_CORNER := SS
HANDOFF_MODES := func shift
HANDOFF_KIT_FILES := $(if $(HANDOFF_KIT),$(HANDOFF_KIT)/kit_update.sig $(HANDOFF_KIT)/withdrawn.txt)
HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) $(if $(HANDOFF_KIT),KIT_UPDATE=$(abspath $(HANDOFF_KIT)))
# $(call handoff_sdc,LEVEL)
handoff_sdc = $(if $(HANDOFF_SDC_SUFFIX),constraints/$(1)$(HANDOFF_SDC_SUFFIX).sdc)
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_manifest.py flow/corners.tcl $(LAYOUT_COMMON)

# $(call handoff_files,LEVEL)
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v .def .lef _pins.csv \
	$(foreach corner,$(LAYOUT_CORNERS),_$(corner).lib) \
	$(foreach corner,$(HANDOFF_SPEF_CORNERS),_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) $(if $(HANDOFF_SPARES),_spares.txt))

# The top is timed on the slice's views of the same set
HANDOFF_BLOCKS_ssc_top = $(addprefix $(HANDOFF_DIR)/ssc_slice/ssc_slice,.lef $(foreach corner,$(LAYOUT_CORNERS),_$(corner).lib))

# $(call handoff_level,LEVEL,SOURCE)
define handoff_level
$(HANDOFF_WORK)/$(1)/views.sig: $(HANDOFF_BLOCKS_$(1)) FORCE
	@for file in $(addprefix $(2)/,$(HANDOFF_SOURCE_FILES)); do \
		test -s $$$$file || { echo "no $$$$file: the hand-off of $(1) needs its routed database"; exit 1; }; \
	done
	$$(call signature,$(addprefix $(2)/,$(HANDOFF_SOURCE_FILES)) $(HANDOFF_BLOCKS_$(1)) $(HANDOFF_SCRIPTS) $(HANDOFF_KIT_FILES) \
		flow/settings/$(1).tcl constraints/$(1).sdc $(call handoff_sdc,$(1)) $(PORT_HELPER),\
		level=$(1) set=$(HANDOFF_SET) source=$(2) kit=$(HANDOFF_KIT) corners=$(LAYOUT_CORNERS) spef_corners=$(HANDOFF_SPEF_CORNERS) $(TOOL_VERSIONS))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1)/views.sig
	@mkdir -p $$(@D)
	@cp $(2)/final.gds $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1)/views.sig
	@mkdir -p $$(@D)
	@cp $(2)/final.v $$@

$(HANDOFF_DIR)/$(1)/$(1).def: $(HANDOFF_WORK)/$(1)/views.sig
	@mkdir -p $$(@D)
	@cp $(2)/final.def $$@
# The spares left: instance, cell, location
$(HANDOFF_DIR)/$(1)/$(1)_spares.txt: $(HANDOFF_WORK)/$(1)/views.sig $(HANDOFF_SPARES)/$(1).spares
	@mkdir -p $$(@D)
	@grep -v " used$$$$" $(HANDOFF_SPARES)/$(1).spares > $$@

# Timing model and wires of one corner a session. The first corner's
# session also writes the abstract and the pin order. Wires of a corner
# that sign-off does not time stay in the work folder.
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_WORK)/$(1)/views.sig
	@echo "hand-off views of $(1) at $$*"
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@D)/$(1)_$$*.spef $$(if $$(filter $(HANDOFF_PHYSICAL_CORNER),$$*),$$(@D)/$(1).lef $$(@D)/$(1)_pins.csv)
	@CORNER=$$* $(HANDOFF_ENV) $$(if $(HANDOFF_SDC_SUFFIX),HANDOFF_SDC_FILE=$(CURDIR)/$(call handoff_sdc,$(1))) HANDOFF_SOURCE=$(abspath $(2)) HANDOFF_LIB=$$(abspath $$@) \
		HANDOFF_SPEF=$$(abspath $$(if $$(filter $(HANDOFF_SPEF_CORNERS),$$*),$$(@D),$(HANDOFF_WORK)/$(1))/$(1)_$$*.spef) \
		$$(if $$(filter $(HANDOFF_PHYSICAL_CORNER),$$*),HANDOFF_LEF=$$(abspath $$(@D)/$(1).lef) HANDOFF_PINS=$$(abspath $$(@D)/$(1)_pins.csv)) \
		$$(if $(HANDOFF_BLOCKS_$(1)),HANDOFF_BLOCK_VIEWS=$(abspath $(HANDOFF_DIR)/ssc_slice)) \
		$$(call layout_run,$(1),flow/handoff.tcl,$(HANDOFF_WORK)/$(1)/views_$$*.log)
	@grep -h "^report:" $(HANDOFF_WORK)/$(1)/views_$$*.log

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_DIR)/$(1)/$(1)_%.lib
	@test -s $$@

$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1)_pins.csv: $(HANDOFF_DIR)/$(1)/$(1)_$(HANDOFF_PHYSICAL_CORNER).lib
	@test -s $$@

# Constraints of one mode, as read on the routed design with the wires
# of every corner that sign-off times
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1)/views.sig \
		$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
	@echo "hand-off constraints of $(1) in $$*"
	@rm -f $$@
	@MODE=$$* $(HANDOFF_ENV) $$(if $(HANDOFF_SDC_SUFFIX),HANDOFF_SDC_FILE=$(CURDIR)/$(call handoff_sdc,$(1))) HANDOFF_SOURCE=$(abspath $(2)) HANDOFF_SDC=$$(abspath $$@) \
		HANDOFF_SPEFS='$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(corner) $(abspath $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef))' \
		$$(if $(HANDOFF_BLOCKS_$(1)),HANDOFF_BLOCK_VIEWS=$(abspath $(HANDOFF_DIR)/ssc_slice)) \
		$$(call layout_run,$(1),flow/handoff.tcl,$(HANDOFF_WORK)/$(1)/constraints_$$*.log)
	@grep -h "^report:" $(HANDOFF_WORK)/$(1)/constraints_$$*.log

$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $(HANDOFF_WORK)/$(1)/views.sig $(call handoff_files,$(1))
	@python3 flow/handoff_manifest.py --out $$@ --set $(HANDOFF_SET) --level $(1) \
		--sources $(addprefix $(2)/,$(HANDOFF_SOURCE_FILES)) $(HANDOFF_BLOCKS_$(1)) --files $(call handoff_files,$(1))
	@echo "hand-off set $(HANDOFF_SET) of $(1) in $$(@D)"
endef

$(eval $(call handoff_level,ssc_slice,$(HANDOFF_SLICE_DIR)))
$(eval $(call handoff_level,ssc_top,$(HANDOFF_TOP_DIR)))

.PHONY: handoff-slice handoff-top handoff check-handoff handoff-eco check-handoff-eco
handoff-slice: $(HANDOFF_DIR)/ssc_slice/MANIFEST.txt
handoff-top: $(HANDOFF_DIR)/ssc_top/MANIFEST.txt
handoff: handoff-slice handoff-top

# The set after the kit update ECO, from the ECO's final databases
HANDOFF_ECO = HANDOFF_SET=eco HANDOFF_SLICE_DIR=$(ECO_DIR)/ssc_slice HANDOFF_TOP_DIR=$(ECO_DIR)/ssc_top \
	HANDOFF_DB=6_final HANDOFF_KIT=$(KIT_UPDATE_DIR)
handoff-eco:
	@$(MAKE) --no-print-directory handoff $(HANDOFF_ECO)
check-handoff-eco:
	@$(MAKE) --no-print-directory check-handoff $(HANDOFF_ECO)

# The set after the shift ECO, from its final databases
HANDOFF_SHIFT_ECO = HANDOFF_SET=shift_eco HANDOFF_SLICE_DIR=$(SHIFT_ECO_DIR)/ssc_slice \
	HANDOFF_TOP_DIR=$(SHIFT_ECO_DIR)/ssc_top HANDOFF_DB=6_final HANDOFF_KIT=$(KIT_UPDATE_DIR) HANDOFF_SDC_SUFFIX=_shift_eco
.PHONY: handoff-shift-eco check-handoff-shift-eco
handoff-shift-eco:
	@$(MAKE) --no-print-directory handoff $(HANDOFF_SHIFT_ECO)
check-handoff-shift-eco:
	@$(MAKE) --no-print-directory check-handoff $(HANDOFF_SHIFT_ECO) HANDOFF_CHECK_ARGS=--shift-enable=pins

# The 1.20 GHz grade's set, from its final databases, with its own
# constraints. Its RTL keeps the staging macros idle in shift.
HANDOFF_GRADE = HANDOFF_SET=1200 HANDOFF_SLICE_DIR=$(BUILD)/g1200/ssc_slice HANDOFF_TOP_DIR=$(BUILD)/g1200/ssc_top \
	HANDOFF_DB=11_final HANDOFF_KIT=$(KIT_UPDATE_DIR) HANDOFF_SDC_SUFFIX=_1200 HANDOFF_SPARES=$(BUILD)/g1200/checks/spares
.PHONY: handoff-1200 check-handoff-1200
handoff-1200:
	@$(MAKE) --no-print-directory handoff $(HANDOFF_GRADE)
check-handoff-1200:
	@$(MAKE) --no-print-directory check-handoff $(HANDOFF_GRADE) HANDOFF_CHECK_ARGS="--shift-enable=pins --spares"

# The set after release 1.4's metal-only ECO, with the spares it left
HANDOFF_METAL_ECO = HANDOFF_SET=1200_metal_eco HANDOFF_SLICE_DIR=$(BUILD)/metal_eco/ssc_slice \
	HANDOFF_TOP_DIR=$(BUILD)/metal_eco/ssc_top HANDOFF_DB=11_final HANDOFF_KIT=$(KIT_UPDATE_DIR) HANDOFF_SDC_SUFFIX=_1200 \
	HANDOFF_SPARES=$(BUILD)/metal_eco/checks/spares
.PHONY: handoff-1200-metal-eco check-handoff-1200-metal-eco
handoff-1200-metal-eco:
	@$(MAKE) --no-print-directory handoff $(HANDOFF_METAL_ECO)
check-handoff-1200-metal-eco:
	@$(MAKE) --no-print-directory check-handoff $(HANDOFF_METAL_ECO) HANDOFF_CHECK_ARGS="--shift-enable=pins --spares"

# The sets after release 1.5's settle ECO: the 943 ps product, and the
# grade's spare base and metal-only ECO, each with the spares it left
HANDOFF_SETTLE_ECO = HANDOFF_SET=settle_eco HANDOFF_SLICE_DIR=$(SHIFT_ECO_DIR)/ssc_slice \
	HANDOFF_TOP_DIR=$(BUILD)/settle_eco/ssc_top HANDOFF_DB=6_final HANDOFF_KIT=$(KIT_UPDATE_DIR) HANDOFF_SDC_SUFFIX=_shift_eco
HANDOFF_1200_SETTLE_ECO = HANDOFF_SET=1200_settle_eco HANDOFF_SLICE_DIR=$(BUILD)/g1200/ssc_slice \
	HANDOFF_TOP_DIR=$(BUILD)/settle_eco/g1200/ssc_top HANDOFF_DB=11_final HANDOFF_KIT=$(KIT_UPDATE_DIR) HANDOFF_SDC_SUFFIX=_1200 \
	HANDOFF_SPARES=$(BUILD)/settle_eco/checks/grade/spares
HANDOFF_1200_METAL_SETTLE_ECO = HANDOFF_SET=1200_metal_settle_eco HANDOFF_SLICE_DIR=$(BUILD)/metal_eco/ssc_slice \
	HANDOFF_TOP_DIR=$(BUILD)/settle_eco/metal/ssc_top HANDOFF_DB=11_final HANDOFF_KIT=$(KIT_UPDATE_DIR) HANDOFF_SDC_SUFFIX=_1200 \
	HANDOFF_SPARES=$(BUILD)/settle_eco/checks/metal/spares
.PHONY: handoff-settle-eco check-handoff-settle-eco handoff-1200-settle-eco check-handoff-1200-settle-eco
.PHONY: handoff-1200-metal-settle-eco check-handoff-1200-metal-settle-eco
handoff-settle-eco:
	@$(MAKE) --no-print-directory handoff $(HANDOFF_SETTLE_ECO)
check-handoff-settle-eco:
	@$(MAKE) --no-print-directory check-handoff $(HANDOFF_SETTLE_ECO) HANDOFF_CHECK_ARGS=--shift-enable=pins
handoff-1200-settle-eco:
	@$(MAKE) --no-print-directory handoff $(HANDOFF_1200_SETTLE_ECO)
check-handoff-1200-settle-eco:
	@$(MAKE) --no-print-directory check-handoff $(HANDOFF_1200_SETTLE_ECO) HANDOFF_CHECK_ARGS="--shift-enable=pins --spares"
handoff-1200-metal-settle-eco:
	@$(MAKE) --no-print-directory handoff $(HANDOFF_1200_METAL_SETTLE_ECO)
check-handoff-1200-metal-settle-eco:
	@$(MAKE) --no-print-directory check-handoff $(HANDOFF_1200_METAL_SETTLE_ECO) HANDOFF_CHECK_ARGS="--shift-enable=pins --spares"

# Builds nothing: the check reads the set as it stands
check-handoff:
	@python3 tests/handoff/check.py $(HANDOFF_DIR) ssc_slice ssc_top $(HANDOFF_CHECK_ARGS)

help::
	@echo "Hand-off:"
	@echo "  handoff-slice, handoff-top  views of each routed level in $(HANDOFF_DIR)/LEVEL"
	@echo "  handoff                   both levels; HANDOFF_SET, HANDOFF_SLICE_DIR and HANDOFF_TOP_DIR name the set and its sources"
	@echo "  check-handoff             every view of both levels present, consistent with the layout and read without error"
	@echo "  handoff-eco, check-handoff-eco  the same for the set after the kit update ECO"
	@echo "  handoff-shift-eco, check-handoff-shift-eco  the same for the set after the shift ECO"
	@echo "  handoff-1200, check-handoff-1200  the same for the 1.20 GHz grade, with its spare lists"
	@echo "  handoff-1200-metal-eco, check-handoff-1200-metal-eco  the same after the metal-only ECO, with the spares left"
	@echo "  handoff-settle-eco, handoff-1200-settle-eco, handoff-1200-metal-settle-eco, and check- of each"
	@echo "                            the sets after the settle ECO of the 943 ps product and of the grade's two layouts"
