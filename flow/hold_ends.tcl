source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/corners.tcl

# The ECO's top is timed on the updated kit
if {[info exists ::env(KIT_UPDATE)]} {
  set lib_dir $::env(KIT_UPDATE)/lib
}
open_corners $::env(HOLD_DB) {SS FF}
foreach corner {SS FF} {
  read_spef -corner $corner $::env(RESULTS)/final.spef
}
if {$::env(HOLD_DRIVERS) == 0} {
  set ::ssc_drivers 0
}
read_built_constraints

# WORST HOLD ENDS AT FF
# One path to each end, in the layout mode, which times the scan hops
# beside the functional paths as sign-off's two modes do.
proc end_class {start end} {
  if {[string match */SI $end]} {
    return "scan hop"
  }
  if {[llength [get_ports -quiet $start]]} {
    return "input port"
  }
  if {[llength [get_ports -quiet $end]]} {
    return "output port"
  }
  if {[string match u_slice*/* $end]} {
    return "into a slice"
  }
  if {[string match u_slice*/* $start]} {
    return "out of a slice"
  }
  return "top register to top register"
}

set count $::env(HOLD_ENDS)
set paths [find_timing_paths -path_delay min -scene FF -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] < $count} {
  fail "only [llength $paths] hold paths at FF, expected $count"
}
set rows {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  lappend rows [list [get_property $path slack] [end_class $start $end] $start $end]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
set classes [dict create]
set sink [open $::env(REPORT) w]
puts $sink [format "worst %d hold ends at FF, %s driving cells" $count [expr {$::env(HOLD_DRIVERS) ? "with" : "without"}]]
foreach row $rows {
  lassign $row slack class start end
  dict incr classes $class
  puts $sink [format "%7.1f ps  %-28s %s -> %s" $slack $class $start $end]
}
dict for {class number} $classes {
  puts $sink [format "class: %-28s %d" $class $number]
}
close $sink
