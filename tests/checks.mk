# OWN CHECKS
# Each target runs its script and passes on the script's exit code. The
# benches are rebuilt on every run.
.PHONY: check-lines48 check-latency check-scan-slice check-scan-top

check-lines48:
	@OUT=$(BUILD)/lines48 bash tests/lines/run.sh

check-latency:
	@OUT=$(BUILD)/latency bash tests/latency/run.sh

# The chain list is written with the stitched database that the netlist
# follows from.
check-scan-slice: $(SLICE_DIR)/7_dplace.v
	@OUT=$(BUILD)/scan NETLIST=$(SLICE_DIR)/7_dplace.v CHAINS=$(SLICE_DIR)/6_stitch.chains \
		bash tests/scan/run.sh

# The routed netlists of both levels, as the layout flow leaves them. Like
# the routed design checks, this target builds nothing and fails on a file
# that is missing.
check-scan-top:
	@LEVEL=top OUT=$(BUILD)/scan-top NETLIST=$(TOP_DIR)/final.v CHAINS=$(TOP_DIR)/6_stitch.chains \
		SLICE_NETLIST=$(SLICE_DIR)/final.v SLICE_CHAINS=$(SLICE_DIR)/6_stitch.chains bash tests/scan/run.sh

help::
	@echo "Own checks:"
	@echo "  check-lines48             workload and sixteen-line interleave of the top bench at LINES = 48"
	@echo "  check-latency             acceptance to staging write, first and second wave, at most 8 edges"
	@echo "  check-scan-slice          scan shift through every chain of $(SLICE_DIR)/7_dplace.v"
	@echo "  check-scan-top            scan shift through all 36 chains of the routed top and its slices"

# The same floorplan check on the routed slice, without the planned growth
.PHONY: check-floorplan-routed
check-floorplan-routed: $(SLICE_DIR)/11_final.odb
	@CHECK_ROUTED=1 $(MAKE) --no-print-directory check-floorplan CHECK_FLOORPLAN_DB=$(SLICE_DIR)/11_final.odb

help::
	@echo "  check-floorplan-routed    the floorplan check on the routed slice"
	@echo "  route-slice, final-slice  the slice's tree and routing, and its final DEF, netlist and GDS"

# ROUTED DESIGN CHECKS
# Flat timing, the SLVT share and the top's floorplan, on the final files as
# they stand. These targets build nothing, and each script fails on a file
# that is missing. PERIOD_PS, LIMIT_PCT and CHANNEL_MAX_UM on the command
# line replace the period, the share limit and the channel bound.
FLAT_TOP_SPEF ?= $(TOP_DIR)/final.spef
FLAT_SLICE_SPEF ?= $(SLICE_DIR)/final.spef

.PHONY: check-flat-timing check-slvt check-floorplan-top

check-flat-timing:
	@OUT=$(BUILD)/flat TIMER=$(LAYOUT_TOOL) SDC=$(CONSTRAINTS)/ssc_top.sdc \
		TOP_NETLIST=$(TOP_DIR)/final.v SLICE_NETLIST=$(SLICE_DIR)/final.v \
		TOP_SPEF='$(FLAT_TOP_SPEF)' SLICE_SPEF='$(FLAT_SLICE_SPEF)' bash tests/flat/run.sh

check-slvt:
	@OUT=$(BUILD)/vt SLICE_DEF=$(SLICE_DIR)/final.def SLICE_NETLIST=$(SLICE_DIR)/final.v \
		TOP_DEF=$(TOP_DIR)/final.def TOP_NETLIST=$(TOP_DIR)/final.v bash tests/vt/run.sh

check-floorplan-top:
	@OUT=$(BUILD)/floorplan_top TIMER=$(LAYOUT_TOOL) CHECK_DB=$(TOP_DIR)/11_final.odb \
		SLICE_LEF=$(SLICE_VIEW_LEF) bash tests/floorplan/run.sh

help::
	@echo "  check-flat-timing         setup and hold of both routed levels flat, func and shift at SS and FF"
	@echo "  check-slvt                SLVT share of the placed cells of each level and of the whole design"
	@echo "  check-floorplan-top       the routed top against its floorplan, pin and layer targets"
