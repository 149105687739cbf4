source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings/eco.tcl
set lib_dir $::env(KIT_UPDATE)/lib
set top_start $::env(TOP_START)

# TOP ON THE NEW SLICE
# The top keeps the kit update ECO's netlist, placement and wires. Its DEF
# is read on the new slice's abstract, which must carry the same pins, and
# it is timed with the new slice's views and the kit update ECO's SPEF.
read_physical
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [concat [corner_libs $corner] [string map [list CORNER $corner] $block_libs]] {
    read_liberty -corner $corner $lib
  }
}
read_def $top_start/final.def
foreach corner $repair_corners {
  read_spef -corner $corner $top_start/final.spef
}
read_built_constraints
source $::env(FLOW_DIR)/report.tcl
report_corners $repair_corners

# The DEF is written again from the layout as read on the new abstract.
# It differs from the kit update ECO's in the order of group members only.
write_def [stage_path final.def]
foreach name {6_final.odb final.v final.spef} {
  file copy -force $top_start/$name [stage_path $name]
}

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
foreach gds $block_gds {
  lappend merge --block-gds $gds
}
puts [exec {*}$merge 2>@1]
