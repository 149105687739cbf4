source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/edits.tcl
open_corners 9_groute $repair_corners
# Where the level asks for it, this stage times the input ports at an ideal
# edge. The constraints' driving cell adds delay that another driver need
# not, so hold repaired without it holds with any driver.
if {[info exists hold_ideal_inputs] && $hold_ideal_inputs} {
  set ::ssc_drivers 0
}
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

# HOLD ON EXTRACTED WIRES
# At FF the global routes read the top's input paths up to 28 ps longer
# than extraction does, which left elem_data with under 5 ps of hold at
# sign-off. Where the level sets a routed margin, the ends under it are
# repaired on the extracted wires, and the nets that this changed are
# routed again.
if {[info exists routed_hold_margin]} {
  save_stage 10_droute_unrepaired
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef [stage_path 10_droute_unrepaired.spef]
  foreach corner $repair_corners {
    read_spef -corner $corner [stage_path 10_droute_unrepaired.spef]
  }
  read_built_constraints
  report_corners $repair_corners
  set start_state [cell_state]
  set hold_repair_args {}
  set hook $::env(TOOL_HOOKS)/hooks/hold_repair.tcl
  if {[file exists $hook]} {
    source $hook
  }
  global_route -start_incremental
  set shift_ends [get_pins -hierarchical $shift_hold_pins]
  guard_port_buffers 1
  unset_dont_use $hold_cells
  set_false_path -hold -to $shift_ends
  repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_repair_args
  unset_path_exceptions -hold -to $shift_ends
  repair_timing -hold -hold_margin $routed_shift_hold_margin {*}$hold_repair_args
  set_dont_use $hold_cells
  guard_port_buffers 0
  legalize_changed $start_state
  set touched [touched_nets $start_state]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "report: [llength $touched] nets to route again after hold repair"
  global_route -end_incremental
  detailed_route -output_drc [stage_path 10_droute_drc.rpt] {*}$route_args
  set violations [drt::detailed_route_num_drvs]
  puts "report: router violations $violations after hold repair"
  if {$violations > 0} {
    save_stage 10_droute_failed
    fail "detailed route after hold repair left $violations violations"
  }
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
