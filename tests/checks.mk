# OWN CHECKS
# Each target runs its script and passes on the script's exit code. The
# benches are rebuilt on every run.
.PHONY: check-lines48 check-latency check-scan-slice

check-lines48:
	@OUT=$(BUILD)/lines48 bash tests/lines/run.sh

check-latency:
	@OUT=$(BUILD)/latency bash tests/latency/run.sh

# The chain list is written with the stitched database that the netlist
# follows from.
check-scan-slice: $(SLICE_DIR)/7_dplace.v
	@OUT=$(BUILD)/scan NETLIST=$(SLICE_DIR)/7_dplace.v CHAINS=$(SLICE_DIR)/6_stitch.chains \
		bash tests/scan/run.sh

help::
	@echo "Own checks:"
	@echo "  check-lines48             workload and sixteen-line interleave of the top bench at LINES = 48"
	@echo "  check-latency             acceptance to staging write, first and second wave, at most 8 edges"
	@echo "  check-scan-slice          scan shift through every chain of $(SLICE_DIR)/7_dplace.v"

# The same floorplan check on the routed slice, without the planned growth
.PHONY: check-floorplan-routed
check-floorplan-routed: $(SLICE_DIR)/11_final.odb
	@CHECK_ROUTED=1 $(MAKE) --no-print-directory check-floorplan CHECK_FLOORPLAN_DB=$(SLICE_DIR)/11_final.odb

help::
	@echo "  check-floorplan-routed    the floorplan check on the routed slice"
	@echo "  route-slice, final-slice  the slice's tree and routing, and its final DEF, netlist and GDS"
