source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/settings/eco.tcl
source $::env(FLOW_DIR)/eco_edit.tcl
set lib_dir $::env(KIT_UPDATE)/lib
set withdrawn [split [string trim [read_file $::env(KIT_UPDATE)/withdrawn.txt]] \n]

# SYNTHESIZED NETLIST ON THE UPDATED KIT
# The same replacements as in the layout, on the level's synthesized
# netlist, which sign-off's equivalence and size checks read.
read_physical
read_timing SS
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
puts "report: start [count_withdrawn $withdrawn] withdrawn instances"
replace_withdrawn $withdrawn $eco_swaps $eco_pairs
set left [count_withdrawn $withdrawn]
if {$left > 0} {
  fail "$left withdrawn instances left after replacement"
}
write_verilog [stage_path 1_synth.v]
