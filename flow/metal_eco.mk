# METAL-ONLY ECO
# Release 1.4 changes two items of the specification on the spare cells of
# the 1.20 GHz grade's base. The RTL change is eco/age_lost.patch, applied
# after eco/staging_idle.patch to a copy; rtl/ and the first patch stay as
# they are. The benches and the reference model of release 1.4 are
# eco/age_lost_bench.patch applied to copies, so the locked benches serve
# every earlier configuration unchanged.
METAL_ECO_DIR := $(BUILD)/metal_eco
METAL_ECO_PATCH := eco/age_lost.patch
METAL_ECO_BENCH_PATCH := eco/age_lost_bench.patch
METAL_ECO_RTL_DIR := $(METAL_ECO_DIR)/rtl
METAL_ECO_BENCH_DIR := $(METAL_ECO_DIR)/bench
METAL_ECO_SLICE_RTL := $(patsubst rtl/%,$(METAL_ECO_RTL_DIR)/%,$(SLICE_RTL))
METAL_ECO_TOP_RTL := $(patsubst rtl/%,$(METAL_ECO_RTL_DIR)/%,$(TOP_RTL))
METAL_ECO_BENCH_SOURCES := tb/ssc_slice_tb.sv tb/ssc_top_tb.sv model/ssc_ref_pkg.sv

# $(call apply_patch,FOLDER,PATCH): exactly, without offset or fuzz
apply_patch = patch --batch --forward -p1 -d $(1) < $(2) > $(1).log 2>&1 || { cat $(1).log; exit 1; }; \
	if grep -q "offset\|fuzz" $(1).log; then cat $(1).log; exit 1; fi

# PATCHED RTL
$(METAL_ECO_RTL_DIR)/rtl.sig: $(SHIFT_ECO_RTL_DIR)/patched FORCE
	$(call signature,$(wildcard rtl/*.sv) $(SHIFT_ECO_PATCH) $(METAL_ECO_PATCH),)

$(METAL_ECO_RTL_DIR)/patched: $(METAL_ECO_RTL_DIR)/rtl.sig
	@rm -rf $(METAL_ECO_DIR)/patch && mkdir -p $(METAL_ECO_DIR)/patch/rtl $(METAL_ECO_RTL_DIR)
	@cp $(SHIFT_ECO_RTL_DIR)/*.sv $(METAL_ECO_DIR)/patch/rtl/
	@$(call apply_patch,$(METAL_ECO_DIR)/patch,$(METAL_ECO_PATCH))
	@for file in $(METAL_ECO_DIR)/patch/rtl/*.sv; do cmp -s $$file $(METAL_ECO_RTL_DIR)/$$(basename $$file) \
		|| cp $$file $(METAL_ECO_RTL_DIR)/; done
	@echo "release 1.4 RTL in $(METAL_ECO_RTL_DIR): $$(grep -c '^patching' $(METAL_ECO_DIR)/patch.log) files patched"
	@touch $@

# PATCHED BENCHES AND REFERENCE MODEL
$(METAL_ECO_BENCH_DIR)/bench.sig: FORCE
	$(call signature,$(METAL_ECO_BENCH_SOURCES) $(METAL_ECO_BENCH_PATCH),)

$(METAL_ECO_BENCH_DIR)/patched: $(METAL_ECO_BENCH_DIR)/bench.sig
	@rm -rf $(METAL_ECO_DIR)/bench_patch && mkdir -p $(METAL_ECO_DIR)/bench_patch/tb $(METAL_ECO_DIR)/bench_patch/model
	@cp tb/ssc_slice_tb.sv tb/ssc_top_tb.sv $(METAL_ECO_DIR)/bench_patch/tb/
	@cp model/ssc_ref_pkg.sv $(METAL_ECO_DIR)/bench_patch/model/
	@$(call apply_patch,$(METAL_ECO_DIR)/bench_patch,$(METAL_ECO_BENCH_PATCH))
	@mkdir -p $(METAL_ECO_BENCH_DIR)/tb $(METAL_ECO_BENCH_DIR)/model
	@for file in tb/ssc_slice_tb.sv tb/ssc_top_tb.sv model/ssc_ref_pkg.sv; do \
		cmp -s $(METAL_ECO_DIR)/bench_patch/$$file $(METAL_ECO_BENCH_DIR)/$$file \
			|| cp $(METAL_ECO_DIR)/bench_patch/$$file $(METAL_ECO_BENCH_DIR)/$$file; done
	@echo "release 1.4 benches in $(METAL_ECO_BENCH_DIR)"
	@touch $@

# DESIGN DESCRIPTIONS
# Release 1.4's RTL, benches and reference model, at the grade's clock
METAL_ECO_DESIGNS := $(METAL_ECO_DIR)/designs/ssc_slice.json $(METAL_ECO_DIR)/designs/ssc_top.json

$(METAL_ECO_DIR)/designs/%.json: designs/%.json flow/shift_eco_design.py constraints/%_$(GRADE).sdc \
		tests/cases/%_metal_eco_runs.txt $(METAL_ECO_RTL_DIR)/patched $(METAL_ECO_BENCH_DIR)/patched
	@mkdir -p $(@D)
	@python3 flow/shift_eco_design.py --design $< --rtl $(METAL_ECO_RTL_DIR) --clock clk=0.833 \
		--sdc constraints/$*_$(GRADE).sdc --bench $(METAL_ECO_BENCH_DIR) \
		--runs tests/cases/$*_metal_eco_runs.txt --out $@

.PHONY: metal-eco-rtl
metal-eco-rtl: $(METAL_ECO_RTL_DIR)/patched $(METAL_ECO_BENCH_DIR)/patched $(METAL_ECO_DESIGNS)

help::
	@echo "Metal-only ECO (release 1.4):"
	@echo "  metal-eco-rtl             release 1.4's RTL, benches and design descriptions in $(METAL_ECO_DIR)"
