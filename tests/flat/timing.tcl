source flow/platform.tcl

# KIT_UPDATE names the updated kit, on which the ECO's files are timed
if {[info exists ::env(KIT_UPDATE)]} {
  set lib_dir $::env(KIT_UPDATE)/lib
}

set mode $::env(MODE)
set corner $::env(CORNER)
set stem $::env(OUT)/${mode}_$corner
set path_count 5

# FLAT DESIGN
# Both routed netlists, the eight slices linked to the slice's own netlist
# rather than to its timing view. A layout tool needs the cells' LEF to link
# and keeps the hierarchy only when told to. The timer alone needs neither.
set layout_tool [expr {[info commands read_lef] ne ""}]
if {$layout_tool} {
  read_physical
}
read_timing $corner
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
if {$layout_tool} {
  link_design -hier ssc_top
} else {
  link_design ssc_top
}

set slices {}
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical] && [string match ssc_slice* [get_property $inst ref_name]]} {
    lappend slices [get_full_name $inst]
  }
}
set slices [lsort -dictionary $slices]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}} {
  fail "expected slices u_slice0 to u_slice7, found: $slices"
}

# PARASITICS
# The top's wires, then the slice's on every instance
foreach file [list $::env(TOP_SPEF) $::env(SLICE_SPEF)] {
  if {![file readable $file]} {
    fail "no parasitics file '$file'"
  }
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# Every driver with a load must be annotated in full. The routed netlists
# hold a few drivers whose output is left open, which have no wire to
# annotate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $annotation \
      -> unannotated_count unannotated_list partial_count partial_list]} {
  fail "annotation report not understood"
}
if {$partial_count > 0} {
  fail "$partial_count drivers with part of their parasitics, first [lrange [regexp -all -inline {\S+} $partial_list] 0 4]"
}
set open_outputs 0
set unannotated {}
foreach name [regexp -all -inline {\S+} $unannotated_list] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "annotation report names $name, which is no pin or port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] <= 1} {
    incr open_outputs
  } else {
    lappend unannotated $name
  }
}
if {$open_outputs + [llength $unannotated] != $unannotated_count} {
  fail "annotation report lists [expr {$open_outputs + [llength $unannotated]}] of $unannotated_count unannotated drivers"
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers without parasitics, first [join [lrange $unannotated 0 4] {, }]"
}

# CONSTRAINTS
# The port budgets count from the built tree's mean arrival over every
# register of both levels.
# With IDEAL_CLOCKS set to 1, as before the top's tree is built, the
# clocks stay ideal at both levels.
set ideal_clocks [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal_clocks}]
set ssc_mode $mode
read_sdc $::env(SDC)
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}

# SETUP PATH TABLE
# With PATHS_REPORT set, the session writes the table of the worst setup
# paths in place of the checks below.
if {[info exists ::env(PATHS_REPORT)]} {
  source flow/setup_paths.tcl
  exit
}

# SLICE PORT BUDGETS
# With BUDGETS_REPORT set, the session writes the outside times at the
# slice's ports in place of the checks below.
if {[info exists ::env(BUDGETS_REPORT)]} {
  source flow/slice_budgets.tcl
  exit
}

# WORST PATHS
proc slack_ns {value} {
  return [expr {$value / [sta::time_sta_ui 1e-9]}]
}

# The worst path from each end's startpoint to its endpoint is that end's
# own path, so each is reported again in full. The pins are taken first,
# because a new search frees the ends of the last one, and the report
# command is built as a list, because the timer may run it in a scope of
# its own.
proc report_ends {ends delay} {
  set pairs [lmap end [lrange $ends 0 [expr {$::path_count - 1}]] {
    list [get_property $end startpoint] [get_property $end endpoint]
  }]
  set text ""
  foreach pair $pairs {
    lassign $pair from to
    with_output_to_variable path [list report_checks -path_delay $delay -from $from -to $to \
      -format full_clock_expanded -fields {slew cap fanout} -digits 2]
    append text $path
  }
  return $text
}

set results {}
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack -$delay]
  if {$worst > 1e20} {
    fail "no constrained path for $check"
  }
  dict set results $check [slack_ns $worst]
  dict set results ${check}_tns [slack_ns [sta::total_negative_slack -$delay]]

  set ends [find_timing_paths -path_delay $delay -group_path_count $path_count -sort_by_slack]
  set report [open ${stem}_$check.rpt w]
  puts $report [report_ends $ends $delay]
  close $report

  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000]
  dict set results ${check}_failing [llength $failing]
  with_output_to_variable text [list report_checks -path_delay $delay -slack_max 0 -group_path_count 1000000 -format end]
  set report [open ${stem}_${check}_failing.rpt w]
  puts $report $text
  close $report
}

# BOUNDARY PATHS
# Register to register across a slice's edge, which the top's own sign-off
# times by the slice's view. The clock pin is left out of the crossing.
set top_registers [lmap cell [all_registers -cells] {
  expr {[string match u_slice* [get_full_name $cell]] ? [continue] : $cell}
}]
if {![llength $top_registers]} {
  fail "no register in the top"
}
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "$slice/clk"} {
      lappend slice_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend slice_outputs $pin
    }
  }
}
set boundary [open ${stem}_boundary.rpt w]
foreach {direction through} [list into $slice_inputs out_of $slice_outputs] {
  foreach {check delay} {setup max hold min} {
    if {$direction eq "into"} {
      set ends [find_timing_paths -path_delay $delay -from $top_registers -through $through \
        -group_path_count $path_count -sort_by_slack]
    } else {
      set ends [find_timing_paths -path_delay $delay -through $through -to $top_registers \
        -group_path_count $path_count -sort_by_slack]
    }
    if {![llength $ends]} {
      fail "no $check path $direction the slices"
    }
    dict set results boundary_${direction}_$check [slack_ns [get_property [lindex $ends 0] slack]]
    puts $boundary "BOUNDARY $direction slices, $check\n[report_ends $ends $delay]"
  }
}
close $boundary

# SUMMARY
# The script's verdict is the last line. A run that stops before it fails.
set summary [open $stem.txt w]
set failed {}
foreach key [dict keys $results] {
  set value [dict get $results $key]
  if {[string match *_failing $key]} {
    set line [format "%s %d" $key $value]
  } else {
    set line [format "%s %.4f" $key $value]
  }
  puts $line
  puts $summary $line
  if {$key in {setup hold} && $value < 0} {
    lappend failed $key
  }
}
puts $summary "unannotated_open_outputs $open_outputs"
set verdict [expr {[llength $failed] ? "FAIL [join $failed {, }]" : "PASS"}]
puts $summary "verdict $verdict"
close $summary
puts "flat timing $mode $corner: $verdict"
