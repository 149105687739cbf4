source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/corners.tcl
open_corners 10_droute $repair_corners
read_built_constraints
source $rc_tcl

# FILL
# Every row is filled to its end, in each Vt's own implant.
set fillers {}
foreach vt $fill_vts {
  foreach master $fill_masters {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose

# SUPPLY PINS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# FINAL VIEWS
# Written ahead of extraction, which drops the router's patches.
write_db [stage_path 11_final.odb]
write_def [stage_path final.def]
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only [stage_path final.v]

# GDS
set gds_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt {R L SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set merge [list $python $::env(FLOW_DIR)/gds_merge.py --def [stage_path final.def] --tech $gds_tech \
  --allow-empty [join $empty_gds_cells |] --out [stage_path final.gds]]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path final.spef]
foreach corner $repair_corners {
  read_spef -corner $corner [stage_path final.spef]
}
read_built_constraints
source $::env(FLOW_DIR)/report.tcl
report_corners $repair_corners
puts [format "report: wire length %.0f um" [routed_length]]
