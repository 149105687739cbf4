source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
set lib_dir $::env(KIT_UPDATE)/lib

# One corner a session, as for the frozen slice's views
set corner $::env(CORNER)
set views $::env(RESULTS)/views
file mkdir $views
read_physical
read_timing $corner
read_db [stage_path 6_final.odb]
read_spef [stage_path final.spef]

# The driving cells name the slow library and would count into every arc
set source [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept [lmap line [split $text \n] {expr {[regexp {^\s*set_driving_cell\M} $line] ? [continue] : $line}}]
set view_sdc $views/$::env(LEVEL)_views.sdc
set sink [open $view_sdc w]
puts $sink [join $kept \n]
close $sink
set ::env(SSC_MODE) layout
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(LEVEL)_$corner $views/$::env(LEVEL)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}
