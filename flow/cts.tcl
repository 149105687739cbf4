source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/corners.tcl
open_corners 7_dplace $repair_corners
read_sdc $::env(SDC)
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# PORT BUFFERS
# Sign-off wants a buffer between every port and the logic behind it.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# CLOCK TREE
# The platform's clock wire value (about 51 ohm/um) is far above that of
# M5 (19 ohm/um), on which the tree is routed, and would make it deeper
# than it needs to be.
set_wire_rc -clock -layer $clock_wire_layer
set clock_tree_args {}
set hook $::env(TOOL_HOOKS)/hooks/clock_tree.tcl
if {[file exists $hook]} {
  source $hook
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_args
read_built_constraints
estimate_parasitics -placement
report_corners $repair_corners
source $::env(FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin

# HOLD REPAIR
repair_hold $hold_margin $shift_hold_margin $shift_hold_pins $hold_cells

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
report_corners $repair_corners
save_stage 8_cts
