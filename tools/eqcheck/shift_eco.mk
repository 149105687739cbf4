# SHIFT ECO EQUIVALENCE
# The proof against the RTL runs on a copy of the netlist with SE tied low
# on every scan flip-flop. That cuts the scan path, which the RTL lacks,
# while scan_en still reaches the clock gates and the new gates.
SHIFT_EQ_NETLIST ?= $(BUILD)/shift_eco/ssc_slice/final.v
SHIFT_EQ_BEFORE ?= $(BUILD)/eco/ssc_slice/final.v
SHIFT_EQ_DESIGN ?= $(BUILD)/shift_eco/designs/ssc_slice.json
SHIFT_EQ_SYNTH ?= $(BUILD)/shift_eco/ssc_slice/synth/1_synth.v
SHIFT_EQ_STAGES = $(SHIFT_EQ_SYNTH:.v=_stages)
SHIFT_EQ_DIR ?= $(BUILD)/shift_eco/equivalence
SHIFT_EQ_THREADS ?= 4
SHIFT_EQ_WALL ?= 1800
SHIFT_EQ_SCAN_CELLS ?= ^SDFH

# The updated kit's Liberty, so that a withdrawn cell is refused
SHIFT_EQ_LIBS := $(abspath $(addprefix $(BUILD)/kit_update/lib/,$(notdir $(EQ_LIBS) $(MACRO_LIB))))

# The fault that the scan-off proof must see: INSTANCE PIN FROM_INSTANCE FROM_PIN
SHIFT_EQ_FAULT ?= u_mask_sram.u_macro wen_in u_mask_sram.u_macro ren_in

SHIFT_EQ_INPUTS := tools/eqcheck/shift_eco.mk tools/eqcheck/shift_eco_scan_off.yaml \
	tools/eqcheck/shift_eco_rtl.yaml tools/eqcheck/strip_ports.py tools/eqcheck/cut_scan.py \
	tools/eqcheck/rewire.py tools/tools.mk
SHIFT_EQ_WORDS = wall=$(SHIFT_EQ_WALL) threads=$(SHIFT_EQ_THREADS) lines=$(LINES) \
	scan_cells=$(SHIFT_EQ_SCAN_CELLS) $(TOOL_VERSIONS)

# The design description may be written by this same make call, so its RTL
# list is read in the recipe.
shift_eq_design_rtl = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SHIFT_EQ_DESIGN))

# What each kind of job compares the netlist against. Release 1.1's netlist
# is read as it stands: it is never a prerequisite, so that no proof can
# start a rebuild of the release.
SHIFT_EQ_REFERENCE_scan_off = $(SHIFT_EQ_BEFORE)
SHIFT_EQ_REFERENCE_rtl = $(SHIFT_EQ_DESIGN) $(SHIFT_EQ_SYNTH)

# INPUTS
# $(call shift_eq_scan_off_inputs,NETLIST,FOLDER,FAULT)
define shift_eq_scan_off_inputs
@rm -rf $(2)/in
@mkdir -p $(2)/in
@cp $(SHIFT_EQ_BEFORE) $(2)/in/before.v
@$(if $(3),python3 tools/eqcheck/rewire.py $(3) $(1) $(2)/in/after.v,cp $(1) $(2)/in/after.v)
endef

# $(call shift_eq_rtl_inputs,NETLIST,FOLDER)
define shift_eq_rtl_inputs
@rm -rf $(2)/in
@mkdir -p $(2)/in
@$(GATESYN) ref --top ssc_slice -G LINES=$(LINES) $(foreach lib,$(SHIFT_EQ_LIBS),--lib $(lib)) \
	--remove-port scan_out --findings $(2)/in/ref.v.findings --threads $(SHIFT_EQ_THREADS) \
	-o $(2)/in/ref.v $(shift_eq_design_rtl) > $(2)/ref.log 2>&1 || { tail -n 20 $(2)/ref.log; exit 1; }
@python3 tools/eqcheck/strip_ports.py scan_out $(1) $(2)/stripped.v
@python3 tools/eqcheck/cut_scan.py '$(SHIFT_EQ_SCAN_CELLS)' SE $(2)/stripped.v $(2)/in/netlist.v
@rm $(2)/stripped.v
@cp -r $(SHIFT_EQ_STAGES) $(2)/in/hints
endef

# RUN
# EXIT is the status that the run must end with: 0 for a proof, 1 where a
# fault has to be found. Any other status, a time-out or no answer among
# them, fails the target.
# $(call shift_eq_run,FOLDER,JOB,EXIT)
define shift_eq_run
@sed -e 's|@LIBS@|$(foreach lib,$(SHIFT_EQ_LIBS),$(lib),)|; s|,]|]|' \
	-e 's|@WALL@|$(SHIFT_EQ_WALL)|' -e 's|@THREADS@|$(SHIFT_EQ_THREADS)|' $(2) > $(1)/job.yaml
@start=$$(date +%s.%N); \
	(cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml) > $(1)/eqcheck.out 2>&1; status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	echo "exit $$status (needed $(3)) in $$seconds s" > $(1)/status; \
	grep -h "Found difference for PO\|Verdict" $(1)/eqcheck.out | tail -n 4; cat $(1)/status; \
	test $$status -eq $(3) || { tail -n 30 $(1)/eqcheck.out; exit 1; }
endef

# STAGES
# $(call shift_eq_stage,NAME,KIND,NETLIST,EXIT,FAULT)
define shift_eq_stage
$(SHIFT_EQ_DIR)/$(1)/job.sig: $(filter-out $(SHIFT_EQ_BEFORE),$(3) $(SHIFT_EQ_REFERENCE_$(2))) FORCE
	$$(call signature,$(3) $(SHIFT_EQ_REFERENCE_$(2)) $(if $(filter rtl,$(2)),$$(shift_eq_design_rtl)) \
		$(SHIFT_EQ_INPUTS) $(SHIFT_EQ_LIBS),$(SHIFT_EQ_WORDS) kind=$(2) exit=$(4) fault=$(5))

$(SHIFT_EQ_DIR)/$(1)/pass: $(SHIFT_EQ_DIR)/$(1)/job.sig
	@rm -f $$@
	@echo "equivalence $(1): $(3) $(if $(filter rtl,$(2)),against the patched RTL with scan_en free,against $(SHIFT_EQ_BEFORE) with scan_en low)$(if $(5), after moving $(word 1,$(5))/$(word 2,$(5)))"
	$$(call shift_eq_$(2)_inputs,$(3),$(SHIFT_EQ_DIR)/$(1),$(5))
	$$(call shift_eq_run,$(SHIFT_EQ_DIR)/$(1),tools/eqcheck/shift_eco_$(2).yaml,$(4))
	@touch $$@
endef

$(eval $(call shift_eq_stage,scan_off,scan_off,$(SHIFT_EQ_NETLIST),0,))
$(eval $(call shift_eq_stage,rtl,rtl,$(SHIFT_EQ_NETLIST),0,))

# The same jobs must fail on a broken copy of the ECO netlist and on release
# 1.1's netlist, whose staging clock gates ignore scan_en.
$(eval $(call shift_eq_stage,fault_scan_off,scan_off,$(SHIFT_EQ_NETLIST),1,$(SHIFT_EQ_FAULT)))
$(eval $(call shift_eq_stage,fault_rtl,rtl,$(SHIFT_EQ_BEFORE),1,))

.PHONY: shift-eco-equiv shift-eco-equiv-scan-off shift-eco-equiv-rtl shift-eco-equiv-faults
shift-eco-equiv: shift-eco-equiv-scan-off shift-eco-equiv-rtl
shift-eco-equiv-scan-off: $(SHIFT_EQ_DIR)/scan_off/pass
shift-eco-equiv-rtl: $(SHIFT_EQ_DIR)/rtl/pass
shift-eco-equiv-faults: $(SHIFT_EQ_DIR)/fault_scan_off/pass $(SHIFT_EQ_DIR)/fault_rtl/pass

help::
	@echo "  shift-eco-equiv           both proofs of $(SHIFT_EQ_NETLIST) (scan-off and RTL below)"
	@echo "  shift-eco-equiv-scan-off  the ECO netlist equal to $(SHIFT_EQ_BEFORE) with scan_en low"
	@echo "  shift-eco-equiv-rtl       the ECO netlist equal to the patched RTL with scan_en free"
	@echo "  shift-eco-equiv-faults    both jobs fail on a broken ECO netlist and on release 1.1's"
