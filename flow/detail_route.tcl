source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/corners.tcl
open_corners 9_groute $repair_corners
read_built_constraints
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED ROUTE
set route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1]
detailed_route -output_drc [stage_path 10_droute_drc.rpt] {*}$route_args
set violations [drt::detailed_route_num_drvs]

# ANTENNAS
# The kit has no antenna rules, so the check is expected to find nothing;
# the repair runs only where it does.
set antennas [check_antennas -report_file [stage_path 10_droute_antennas.rpt]]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc [stage_path 10_droute_drc.rpt] {*}$route_args
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file [stage_path 10_droute_antennas.rpt]]
}
puts "report: router violations $violations, antenna violations $antennas"
puts [format "report: wire length %.0f um" [routed_length]]
if {$violations > 0 || $antennas > 0} {
  save_stage 10_droute_failed
  fail "detailed route left $violations violations and $antennas antenna violations"
}
save_stage 10_droute

# TIMING ON EXTRACTED WIRES
# The database is written first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path 10_droute.spef]
foreach corner $repair_corners {
  read_spef -corner $corner [stage_path 10_droute.spef]
}
read_built_constraints
source $::env(FLOW_DIR)/report.tcl
report_corners $repair_corners
