# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version)

# The layout scripts keep to OpenROAD's commands and command line, which the
# layout tool takes. Its own hooks are the files below.
LAYOUT_TOOL = $(LAYPNR)
LAYOUT_TOOL_FILES = $(wildcard tools/layout/*.tcl)
SIMULATOR = $(POPPY)

# LIBRARIES
# Slow corner views of the cells that synthesis may use, and the staging
# macro last. The equivalence job also reads RVT, which the layout flow's
# repair may place.
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# $(call slow_libs,VTS)
slow_libs = $(foreach vt,$(1), \
	$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_LIBS := $(call slow_libs,LVT SLVT)
EQ_LIBS := $(call slow_libs,LVT SLVT RVT)
MACRO_LIB := $(ASAP7_NLDM)/fakeregfile_64x64.lib
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
SYNTH_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(ASAP7_LEF)/fakeregfile_64x64.lef
SYNTH_RC := $(FLOW_HOME)/platforms/asap7/setRC.tcl
SYNTH_KIT = $(SYNTH_LIBS) $(MACRO_LIB) $(SYNTH_LEFS) $(SYNTH_RC)

# SYNTHESIS
# $(call synthesize,LEVEL,OUT,VARIANT,RTL,VIEW_LIB,VIEW_LEF[,SDC])
# SDC defaults to the level's own constraints.
SYNTH_SCRIPT := tools/synth.tcl
synthesize = $(GATESYN) $(SYNTH_SCRIPT) \
	-top $(1) -out $(2) -variant $(3) -rtl '$(4)' \
	-sdc $(or $(7),$(CONSTRAINTS)/$(1).sdc) -mode layout \
	-libs '$(SYNTH_LIBS) $(MACRO_LIB)' -lefs '$(SYNTH_LEFS)' -rc $(SYNTH_RC) \
	-lines $(LINES) -threads $(THREADS) \
	-macro_lib '$(5)' -macro_lef '$(6)'

# EQUIVALENCE
# The reference is the RTL as read, less the scan outputs, which come off a
# copy of the netlist too. eqcheck runs in the real folder with its inputs
# one below, and only its exit 0 is a pass.
EQCHECK_JOB := tools/eqcheck/ssc_slice.yaml
EQCHECK_WALL := 3600
EQ_INPUTS := $(EQCHECK_JOB) tools/eqcheck/strip_ports.py tools/tools.mk
EQ_WORDS = wall=$(EQCHECK_WALL) $(EQ_LIBS) $(MACRO_LIB)

# $(call equivalence,TOP,RTL,NETLIST,STAGES,FOLDER)
define equivalence
@rm -rf $(5)/in
@mkdir -p $(5)/in
@$(GATESYN) ref --top $(1) -G LINES=$(LINES) \
	$(foreach lib,$(SYNTH_LIBS) $(MACRO_LIB),--lib $(lib)) \
	--remove-port scan_out --findings $(5)/in/ref.v.findings --threads $(THREADS) \
	-o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || { tail -n 20 $(5)/ref.log; exit 1; }
@python3 tools/eqcheck/strip_ports.py scan_out $(3) $(5)/in/netlist.v
@cp -r $(4) $(5)/in/hints
@sed -e 's|@LIBS@|$(foreach lib,$(EQ_LIBS) $(MACRO_LIB),$(lib),)|; s|,]|]|' \
	-e 's|@WALL@|$(EQCHECK_WALL)|' -e 's|@THREADS@|$(THREADS)|' $(EQCHECK_JOB) > $(5)/job.yaml
@(cd "$$(realpath $(5))" && $(EQCHECK) --config job.yaml) > $(5)/eqcheck.out 2>&1 \
	|| { tail -n 30 $(5)/eqcheck.out; exit 1; }
@grep -h "Verdict" $(5)/eqcheck.out
endef

# CONSTRAINT CHECK
# $(call check_constraints,LEVEL,SYNTH_LOG,PLACED_ODB,OUT)
check_constraints = LAYPNR=$(LAYPNR) tools/check_constraints.sh $(1) $(CONSTRAINTS)/$(1).sdc $(2) $(3) $(4)

# Equivalence of the shift ECO
include tools/eqcheck/shift_eco.mk
