source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings/eco.tcl
source $::env(FLOW_DIR)/eco_edit.tcl
set lib_dir $::env(KIT_UPDATE)/lib
set rc_tcl $::env(KIT_UPDATE)/setRC.tcl
set rules $::env(KIT_UPDATE)/rcx_patterns.rules
set withdrawn [split [string trim [read_file $::env(KIT_UPDATE)/withdrawn.txt]] \n]
open_corners 4_groute $repair_corners
if {[info exists hold_ideal_inputs] && $hold_ideal_inputs} {
  set ::ssc_drivers 0
}
read_built_constraints
source $rc_tcl
set_dont_use [concat $dont_use_cells $withdrawn]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED ROUTE
# The nets that kept their wires are loaded as they are and routed around.
set route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1]
detailed_route -output_drc [stage_path 5_droute_drc.rpt] {*}$route_args
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file [stage_path 5_droute_antennas.rpt]]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc [stage_path 5_droute_drc.rpt] {*}$route_args
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file [stage_path 5_droute_antennas.rpt]]
}
puts "report: router violations $violations, antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
  save_stage 5_droute_failed
  fail "detailed route left $violations violations and $antennas antenna violations"
}
save_stage 5_droute

# HOLD ON EXTRACTED WIRES
# The global routes read the staging macros' clock nets shorter than
# extraction does, which left a read address into a macro with 4 ps of
# hold at FF. The ends under the routed margin are repaired on the
# extracted wires, and the nets that this changed are routed again.
extract_parasitics -ext_model_file $rules
write_spef [stage_path 5_droute.spef]
foreach corner $repair_corners {
  read_spef -corner $corner [stage_path 5_droute.spef]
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
guard_port_buffers 1
unset_dont_use $hold_cells
if {[info exists routed_shift_hold_margin]} {
  set shift_ends [get_pins -hierarchical $shift_hold_pins]
  set_false_path -hold -to $shift_ends
  repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_repair_args
  unset_path_exceptions -hold -to $shift_ends
  repair_timing -hold -hold_margin $routed_shift_hold_margin {*}$hold_repair_args
} else {
  repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_repair_args
}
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
detailed_route -output_drc [stage_path 5_droute_drc.rpt] {*}$route_args
set violations [drt::detailed_route_num_drvs]
puts "report: router violations $violations after hold repair"
if {$violations > 0} {
  save_stage 5_droute_failed
  fail "detailed route after hold repair left $violations violations"
}
save_stage 5_hold

# FILL
set fillers {}
foreach vt $fill_vts {
  foreach master $fill_masters {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# WITHDRAWN CELLS
set left [count_withdrawn $withdrawn]
puts "report: withdrawn instances $left"
if {$left > 0} {
  fail "$left instances of withdrawn cells in the final layout"
}

# FINAL VIEWS
# Written ahead of extraction, which drops the router's patches.
write_db [stage_path 6_final.odb]
write_def [stage_path final.def]
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only [stage_path final.v]

# GDS
# The cells' views come from the updated kit, so a withdrawn cell would
# stop the merge.
set update_lefs [lmap lef $cell_lefs {string cat $::env(KIT_UPDATE)/lef/ [file tail $lef]}]
set gds_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt {R L SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set merge [list $python $::env(FLOW_DIR)/gds_merge.py --def [stage_path final.def] --tech $gds_tech \
  --allow-empty [join $empty_gds_cells |] --out [stage_path final.gds]]
foreach lef [concat [list $tech_lef] $update_lefs $macro_lefs $block_lefs] {
  lappend merge --lef $lef
}
foreach gds $cell_gds {
  lappend merge --gds $gds
}
if {[info exists block_gds]} {
  foreach gds $block_gds {
    lappend merge --block-gds $gds
  }
}
puts [exec {*}$merge 2>@1]

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rules
write_spef [stage_path final.spef]
foreach corner $repair_corners {
  read_spef -corner $corner [stage_path final.spef]
}
read_built_constraints
source $::env(FLOW_DIR)/report.tcl
report_corners $repair_corners
puts [format "report: wire length %.0f um" [routed_length]]
