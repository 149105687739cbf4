source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
open_stage 6_stitch
read_sdc $::env(SDC)
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
save_stage 7_dplace

# Netlist for equivalence, without the physical-only taps
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only [stage_path 7_dplace.v]
