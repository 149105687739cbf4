# PINS OF THE 1.20 GHZ GRADE AGAINST RELEASE 1.2
# The top's pins must keep the 943 ps grade's positions and order exactly,
# since the processor connects to them: the strict comparison fails on any
# difference of a pin's name, direction, layers, shapes, point,
# orientation or status, or of the order of the pins along an edge. The
# slice's pins may move along their own edge: the listing mode fails on a
# pin that is missing or added, changes edge, layer or shape, or on another
# outline, and lists the groups of pins that moved. The faults target checks
# that mutated copies of the reference top (a pin one track along its edge,
# a pin on another layer, two neighbours swapped, a pin removed) and a slice
# with a pin on another edge are refused, and that the unchanged copies
# pass. Like the routed design checks, these targets build nothing and fail
# on a file that is missing. GRADE_PINS_TOP_DEF and GRADE_PINS_SLICE_DEF on
# the command line name another checked file.
GRADE_PINS_DIR = $(BUILD)/g1200/pins
GRADE_PINS_SCRIPT = tests/pins/compare.py
GRADE_PINS_TOP_REF = $(BUILD)/shift_eco/ssc_top/final.def
GRADE_PINS_SLICE_REF = $(BUILD)/shift_eco/ssc_slice/final.def
GRADE_PINS_TOP_DEF ?= $(BUILD)/g1200/ssc_top/final.def
GRADE_PINS_SLICE_DEF ?= $(BUILD)/g1200/ssc_slice/final.def

.PHONY: check-grade-pins-top check-grade-pins-slice check-grade-pins-faults

check-grade-pins-top:
	@mkdir -p $(GRADE_PINS_DIR)
	@python3 $(GRADE_PINS_SCRIPT) strict $(GRADE_PINS_TOP_REF) $(GRADE_PINS_TOP_DEF) \
		--report $(GRADE_PINS_DIR)/top.txt

check-grade-pins-slice:
	@mkdir -p $(GRADE_PINS_DIR)
	@python3 $(GRADE_PINS_SCRIPT) listing $(GRADE_PINS_SLICE_REF) $(GRADE_PINS_SLICE_DEF) \
		--report $(GRADE_PINS_DIR)/slice.txt

# The mutants are full copies of the references, in a scratch folder that
# each run writes anew.
check-grade-pins-faults:
	@rm -rf $(GRADE_PINS_DIR)/faults && mkdir -p $(GRADE_PINS_DIR)/faults
	@python3 $(GRADE_PINS_SCRIPT) faults --top $(GRADE_PINS_TOP_REF) --slice $(GRADE_PINS_SLICE_REF) \
		--dir $(GRADE_PINS_DIR)/faults | tee $(GRADE_PINS_DIR)/faults.txt; exit $${PIPESTATUS[0]}

help::
	@echo "Pins of the 1.20 GHz grade against release 1.2, into $(GRADE_PINS_DIR):"
	@echo "  check-grade-pins-top      the grade's top pins: positions, layers, shapes and order exactly as release 1.2's"
	@echo "  check-grade-pins-slice    the grade's slice pins on their own edges, and the groups that moved"
	@echo "  check-grade-pins-faults   mutants of both references, each must be refused, the copies must pass"
