source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/corners.tcl
if {[info exists ::env(KIT_UPDATE)]} {
  set lib_dir $::env(KIT_UPDATE)/lib
}

# ONE LAYOUT, ONE CORNER
# Setup at SS and hold at FF, in func, each layout extracted here, in full
# where the tool's hook asks for it, so that both are extracted alike.
set corner $::env(CORNER)
read_physical
read_timing $corner
read_db $::env(ENDPOINTS_DB)
set extraction_args {}
set hook $::env(TOOL_HOOKS)/hooks/exact_extraction.tcl
if {[file exists $hook]} {
  source $hook
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extraction_args
write_spef $::env(ENDPOINTS_OUT).spef
read_spef $::env(ENDPOINTS_OUT).spef
set ssc_mode func
read_built_constraints

# ENDPOINTS
# Every register data pin and output port, with its worst slack, and
# whether the edit can reach it: an endpoint in the fanout of a changed
# net's pins counts as changed.
set changed {}
set source [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $source]] \n] {
  set net [get_nets -quiet $name]
  if {[llength $net]} {
    lappend changed {*}[get_pins -quiet -of_objects $net]
  }
}
close $source
set reached {}
if {[llength $changed]} {
  foreach pin [get_fanout -from $changed -endpoints_only] {
    dict set reached [get_full_name $pin] 1
  }
}
set check [expr {$corner eq "SS" ? "slack_max" : "slack_min"}]
set sink [open $::env(ENDPOINTS_OUT) w]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set name [get_full_name $pin]
  set slack [get_property $pin $check]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    continue
  }
  puts $sink [format "%s %.2f %d" $name $slack [dict exists $reached $name]]
}
close $sink
puts "endpoints: [llength [dict keys $reached]] reached from [llength $changed] pins of changed nets"
