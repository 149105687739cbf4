source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/corners.tcl
open_corners 8_cts $repair_corners
read_built_constraints
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL ROUTE
# Without -allow_congestion a route that ends with overflow is an error.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file [stage_path 9_groute_congestion.rpt]
estimate_parasitics -global_routing
report_corners $repair_corners

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {![info exists groute_hold_repair] || $groute_hold_repair} {
  repair_hold $hold_margin $shift_hold_margin $shift_hold_pins $hold_cells
}
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report.tcl
report_corners $repair_corners

# EXIT
# Detailed routing starts only from a global route that meets setup within
# route_setup_floor. A larger miss goes back to placement.
set exit_slack [sta::worst_slack -max]
if {$exit_slack < $route_setup_floor} {
  save_stage 9_groute_failed
  fail [format "setup slack on the global route is %.1f ps, under the floor of %.1f ps" $exit_slack $route_setup_floor]
}
save_stage 9_groute
