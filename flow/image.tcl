source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl

read_physical
read_def $::env(DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M5 M6} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false

# at a coarse scale single cells vanish, so a density map shows them
if {$::env(IMAGE_MAP) ne ""} {
  gui::set_display_controls "Heat Maps/$::env(IMAGE_MAP)" visible true
}

# the area is given, since an offscreen view has no window size of its own
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [um [$die xMax]] [um [$die yMax]]] -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
