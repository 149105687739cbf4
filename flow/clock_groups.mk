# CLOCK GROUPS
# Clock arrival of each clock-gated register group of the routed levels
# against the ungated registers it feeds, at SS and FF. Reads the routed
# databases as they are and builds nothing.
CLOCK_GROUPS_DIR ?= $(BUILD)/clock_groups

# The functional mode holds the scan enable low, as on the functional hold
# paths.
# $(call clock_groups,LEVEL)
define clock_groups
	@rm -f $(CLOCK_GROUPS_DIR)/$(1).txt $(CLOCK_GROUPS_DIR)/$(1)_gates.txt
	@FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) RESULTS=$(abspath $(BUILD)/$(1)) SDC=$(abspath $(CONSTRAINTS)/$(1).sdc) \
		SLICE_VIEW_DIR=$(abspath $(SLICE_DIR)/views) SSC_MODE=func \
		REPORT=$(abspath $(CLOCK_GROUPS_DIR)/$(1).txt) DETAIL=$(abspath $(CLOCK_GROUPS_DIR)/$(1)_gates.txt) \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) flow/clock_groups.tcl > $(CLOCK_GROUPS_DIR)/$(1).log 2>&1 \
		|| { tail -n 20 $(CLOCK_GROUPS_DIR)/$(1).log; exit 1; }
	@test -s $(CLOCK_GROUPS_DIR)/$(1).txt && test -s $(CLOCK_GROUPS_DIR)/$(1)_gates.txt \
		|| { echo "no clock group report for $(1)"; exit 1; }
	@grep "^clock groups:" $(CLOCK_GROUPS_DIR)/$(1).log
	@cat $(CLOCK_GROUPS_DIR)/$(1).txt
endef

.PHONY: clock-groups
clock-groups:
	@mkdir -p $(CLOCK_GROUPS_DIR)
	$(call clock_groups,ssc_slice)
	$(call clock_groups,ssc_top)

help::
	@echo "  clock-groups              clock arrival of each gated register group against the ungated registers it feeds"
