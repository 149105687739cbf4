source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
open_stage 4_scan
read_sdc $::env(SDC)
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The scan enable has no buffer tree until the chains are stitched, so
# placement times it as the functional mode does, held low.
set_case_analysis 0 [get_ports $scan_enable_port]
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
save_stage 5_gplace
