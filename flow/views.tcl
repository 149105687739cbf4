source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl

# One corner a session: with several loaded, every view would carry the
# slow corner's clock-to-output.
set corner $::env(CORNER)
set views $::env(RESULTS)/views
file mkdir $views
read_physical
read_timing $corner
read_db [stage_path 11_final.odb]
read_spef [stage_path final.spef]

# The driving cells name the slow library, and the model would count them
# into every arc, so the views are timed from the constraints without them.
set source [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept [lmap line [split $text \n] {expr {[regexp {^\s*set_driving_cell\M} $line] ? [continue] : $line}}]
set view_sdc $views/$::env(LEVEL)_views.sdc
set sink [open $view_sdc w]
puts $sink [join $kept \n]
close $sink
# The scan enable stays free, so that the views keep the shift arcs beside
# the functional ones; the top holds it by case analysis in each mode.
# With the tree propagated, the arcs and the clock tree path carry the
# routed slice's own latency.
set ::env(SSC_MODE) layout
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(LEVEL)_$corner $views/$::env(LEVEL)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}
