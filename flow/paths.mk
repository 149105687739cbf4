# SETUP PATHS
# The five worst setup paths after the kit update ECO, at SS in func: each
# level on its routed database, and the whole design flat on both routed
# netlists. Like the routed design checks, this target builds nothing. It
# fails on a file that is missing and on a table without its five paths.
SETUP_PATHS_DIR ?= $(BUILD)/setup_paths
SETUP_PATHS_OUT = $(abspath $(SETUP_PATHS_DIR))
SETUP_PATHS_KIT = $(abspath $(KIT_UPDATE_DIR))

# $(call require_files,FILES)
require_files = for file in $(1); do \
	test -s $$file || { echo "FAIL setup paths: missing $$file"; exit 1; }; done

# $(call paths_table,NAME)
define paths_table
	@awk '$$1 ~ /^[1-5]$$/ && NF >= 11 && $$2 ~ /^-?[0-9]+\.[0-9]$$/ { rows++ } END { exit rows != 5 }' \
		$(SETUP_PATHS_OUT)/$(1).txt || { echo "FAIL setup paths: no table of five paths in $(SETUP_PATHS_OUT)/$(1).txt"; exit 1; }
	@cat $(SETUP_PATHS_OUT)/$(1).txt
endef

# $(call setup_paths_level,LEVEL,MORE_FILES)
define setup_paths_level
	@rm -f $(SETUP_PATHS_OUT)/eco_$(1).txt
	@echo "setup paths of $(1) after the ECO"
	@$(call require_files,$(abspath $(ECO_DIR)/$(1)/6_final.odb $(ECO_DIR)/$(1)/final.spef $(KIT_UPDATE) $(2)))
	@FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) RESULTS=$(abspath $(ECO_DIR)/$(1)) SDC=$(abspath $(CONSTRAINTS)/$(1).sdc) \
		SLICE_VIEW_DIR=$(abspath $(ECO_DIR)/ssc_slice/views) KIT_UPDATE=$(SETUP_PATHS_KIT) \
		PATHS_DB=6_final PATHS_REPORT=$(SETUP_PATHS_OUT)/eco_$(1).txt \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) flow/setup_paths.tcl > $(SETUP_PATHS_OUT)/eco_$(1).log 2>&1 \
		|| { tail -n 20 $(SETUP_PATHS_OUT)/eco_$(1).log; exit 1; }
	$(call paths_table,eco_$(1))
endef

# The flat timing script links the flat design and writes the path table
# once its constraints are read.
SETUP_PATHS_FLAT = $(abspath $(ECO_DIR)/ssc_top/final.v $(ECO_DIR)/ssc_slice/final.v \
	$(ECO_DIR)/ssc_top/final.spef $(ECO_DIR)/ssc_slice/final.spef $(KIT_UPDATE))

.PHONY: setup-paths
setup-paths:
	@mkdir -p $(SETUP_PATHS_OUT)
	$(call setup_paths_level,ssc_slice,)
	$(call setup_paths_level,ssc_top,$(ECO_DIR)/ssc_slice/views/ssc_slice.lef $(ECO_DIR)/ssc_slice/views/ssc_slice_SS.lib)
	@rm -f $(SETUP_PATHS_OUT)/eco_flat.txt
	@echo "setup paths of the flat design after the ECO"
	@$(call require_files,$(SETUP_PATHS_FLAT))
	@MODE=func CORNER=SS OUT=$(SETUP_PATHS_OUT) SDC=$(abspath $(CONSTRAINTS)/ssc_top.sdc) \
		TOP_NETLIST=$(abspath $(ECO_DIR)/ssc_top/final.v) SLICE_NETLIST=$(abspath $(ECO_DIR)/ssc_slice/final.v) \
		TOP_SPEF=$(abspath $(ECO_DIR)/ssc_top/final.spef) SLICE_SPEF=$(abspath $(ECO_DIR)/ssc_slice/final.spef) \
		KIT_UPDATE=$(SETUP_PATHS_KIT) PATHS_REPORT=$(SETUP_PATHS_OUT)/eco_flat.txt \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) tests/flat/timing.tcl > $(SETUP_PATHS_OUT)/eco_flat.log 2>&1 \
		|| { tail -n 20 $(SETUP_PATHS_OUT)/eco_flat.log; exit 1; }
	$(call paths_table,eco_flat)

help::
	@echo "  setup-paths               the five worst setup paths after the ECO, each level and flat, into $(SETUP_PATHS_DIR)"
