source $::env(FLOW_DIR)/platform.tcl

read_physical
read_timing SS
read_db $::env(ODB)

set ssc_mode layout
puts "CONSTRAINTS READ BEGIN"
read_sdc $::env(SDC)
puts "CONSTRAINTS READ END"

puts "CHECK SETUP BEGIN"
check_setup -verbose
puts "CHECK SETUP END"
