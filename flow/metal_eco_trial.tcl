source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/corners.tcl
define_corners SS FF
read_physical
foreach corner {SS FF} {
  foreach lib [concat [corner_libs $corner] [string map [list CORNER $corner] $block_libs]] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
set ssc_mode func
read_built_constraints
source $rc_tcl

# TRIAL OF THE EDIT
# The base netlist is timed with wires estimated from placement, then the
# edit is made on the spares and timed the same way, so that the difference
# is the edit's. The routed figures come after the ECO.
set report [open $::env(TRIAL_REPORT) w]

proc trial_paths {title nets} {
  global report
  estimate_parasitics -placement
  puts $report "== $title"
  foreach corner {SS FF} {
    puts $report [format "%s worst setup %.1f ps, worst hold %.1f ps" $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      puts $report "-- through $name: no such net"
      continue
    }
    foreach check {max min} {
      with_output_to_variable text {report_checks -through [get_nets $name] -path_delay $check -format end}
      puts $report "-- through $name, [expr {$check eq "max" ? "setup" : "hold"}]"
      puts $report [string trim $text]
    }
  }
  with_output_to_variable text {report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end}
  puts $report [string trim $text]
}

# The nets that the edit changes come from a first session of the same
# edit (TRIAL_NETS), so that this one times the base through them, then
# makes the edit and times it again. Without that file, the session only
# makes the edit and writes its nets there.
source $::env(FLOW_DIR)/metal_eco_lib.tcl
set edits $::env(PROJECT_DIR)/flow/metal_eco/$::env(ECO_EDITS).tcl
if {![file exists $::env(TRIAL_NETS)]} {
  source $edits
  set sink [open $::env(TRIAL_NETS).new w]
  puts $sink [join $eco_nets \n]
  close $sink
  file rename -force $::env(TRIAL_NETS).new $::env(TRIAL_NETS)
  close $report
  file delete $::env(TRIAL_REPORT)
  exit
}
set source [open $::env(TRIAL_NETS)]
set changed [split [string trim [read $source]] \n]
close $source
trial_paths "base" $changed

source $edits
eco_report
trial_paths "edited" $changed
close $report
