source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings/eco.tcl
source $::env(FLOW_DIR)/settings/shift_eco.tcl
source $::env(FLOW_DIR)/eco_edit.tcl
set lib_dir $::env(KIT_UPDATE)/lib
set rc_tcl $::env(KIT_UPDATE)/setRC.tcl
set rules $::env(KIT_UPDATE)/rcx_patterns.rules
set withdrawn [split [string trim [read_file $::env(KIT_UPDATE)/withdrawn.txt]] \n]
open_corners 4_groute $repair_corners
read_built_constraints
source $rc_tcl
set_dont_use [concat $dont_use_cells $withdrawn]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED ROUTE
# Only the nets that lost their wires in the edit stage are open.
set route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1]
detailed_route -output_drc [stage_path 5_droute_drc.rpt] {*}$route_args
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file [stage_path 5_droute_antennas.rpt]]
puts "report: router violations $violations, antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
  save_stage 5_droute_failed
  fail "detailed route left $violations violations and $antennas antenna violations"
}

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

set left [count_withdrawn $withdrawn]
if {$left > 0} {
  fail "$left instances of withdrawn cells in the final layout"
}

# FINAL VIEWS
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

# The new gates' own paths, in the flow's mode with the scan enable free
set ends [get_pins -hierarchical {*_sram.u_read_cg.u_icg/ENA *_sram.u_write_cg.u_icg/ENA *_sram.u_macro/ren_in *_sram.u_macro/wen_in}]
puts "report: [llength $ends] gated enable ends"
foreach corner $repair_corners {
  report_checks -to $ends -path_delay min -format end -group_path_count 40 -endpoint_path_count 1 -corner $corner
}
report_checks -to $ends -path_delay max -format end -group_path_count 40 -endpoint_path_count 1 -corner SS
puts [format "report: wire length %.0f um" [routed_length]]
