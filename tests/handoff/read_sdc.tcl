# LIBRARIES
# The cell Liberty at SS is taken from the kit that the hand-off sessions
# read, which is the updated kit for a set that was written on it.
source [file dirname [info script]]/../../flow/platform.tcl
if {[info exists ::env(KIT_UPDATE)]} {
  set lib_dir $::env(KIT_UPDATE)/lib
}

# The kit's libraries warn of timing groups on output pins, which this
# check does not judge.
suppress_msg 1212
foreach lib [concat [corner_libs SS] $::env(BLOCK_LIBS)] {
  read_liberty $lib
}

# NETLIST AND CONSTRAINTS
# Every message of the link and the read is kept, so that a warning such
# as an object not found fails the read like an error does.
read_verilog $::env(NETLIST)
sta::redirect_string_begin
set failed [catch {
  link_design $::env(LEVEL)
  read_sdc $::env(SDC)
} message]
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  puts $messages
}
if {$failed} {
  puts "ERROR: [regsub {^Error: } $message {}]"
  exit 1
}
if {$messages ne ""} {
  exit 1
}
puts "report: [llength [all_clocks]] clocks, [llength [get_ports *]] ports"
