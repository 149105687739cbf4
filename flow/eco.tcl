source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/settings/eco.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_edit.tcl

# UPDATED KIT
# The database keeps the layouts of the withdrawn masters it was built
# with, so the kit's own cell LEFs are read with it. Timing and wire values
# come from the updated kit alone.
set lib_dir $::env(KIT_UPDATE)/lib
set rc_tcl $::env(KIT_UPDATE)/setRC.tcl
set withdrawn [split [string trim [read_file $::env(KIT_UPDATE)/withdrawn.txt]] \n]

read_physical
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [concat [corner_libs $corner] [string map [list CORNER $corner] $block_libs]] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
read_built_constraints
source $rc_tcl
set_dont_use [concat $dont_use_cells $withdrawn]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
puts "report: start [count_withdrawn $withdrawn] withdrawn instances"

# FILL
remove_fillers
save_stage 1_unfilled

# Every instance as it stands before the edits, to tell later which cells
# are new, resized or moved.
set start_state [cell_state]

# REPLACEMENT
global_route -start_incremental
replace_withdrawn $withdrawn $eco_swaps $eco_pairs
set left [count_withdrawn $withdrawn]
if {$left > 0} {
  fail "$left withdrawn instances left after replacement"
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
legalize_changed $start_state
estimate_parasitics -global_routing
report_corners $repair_corners
save_stage 2_replaced

# REPAIR
# At the slow and the fast corner together, on the updated Liberty and the
# raised wire capacitance.
repair_design
repair_timing -setup -setup_margin $setup_margin
if {![info exists groute_hold_repair] || $groute_hold_repair} {
  repair_hold $hold_margin $shift_hold_margin $shift_hold_pins $hold_cells
}
legalize_changed $start_state
global_connect
estimate_parasitics -global_routing
report_corners $repair_corners
save_stage 3_repaired

# GLOBAL ROUTE
# Every net with a new, resized or moved cell on it loses its wires and is
# routed again; the other wires stay as the router left them.
set touched [touched_nets $start_state]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "report: [llength $touched] nets to route again"
global_route -end_incremental
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report.tcl
report_corners $repair_corners
set exit_slack [sta::worst_slack -max]
if {$exit_slack < $route_setup_floor} {
  save_stage 4_groute_failed
  fail [format "setup slack on the global route is %.1f ps, under the floor of %.1f ps" $exit_slack $route_setup_floor]
}
save_stage 4_groute
