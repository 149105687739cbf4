source $::env(FLOW_DIR)/platform.tcl

# FLAT DESIGN
# Both routed netlists at the slow corner, the slices linked to their own
# netlist rather than to the view, each level's extracted wires on its own
# instances.
read_physical
read_timing SS
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design -hier ssc_top
read_spef $::env(TOP_SPEF)
# The linker gives each copy of the slice a module of its own.
set slices {}
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical] && [string match ssc_slice* [get_property $inst ref_name]]} {
    lappend slices [get_full_name $inst]
  }
}
if {[llength $slices] != 8} {
  fail "expected eight slice instances, found [llength $slices]"
}
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
set ::clock_tree_built 1
set ssc_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CLOCK PINS
# Every register and macro clock pin on the core clock, at any level. Clock
# gates drive the tree and are not counted.
set clock [get_clocks $::env(CLOCK)]
set sinks {}
foreach pin [all_registers -clock_pins -clock $clock] {
  set cell [get_cells -of_objects $pin]
  if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock"]]} {
    continue
  }
  lappend sinks $pin
}
if {![llength $sinks]} {
  fail "no clock pin on $::env(CLOCK)"
}

# ARRIVALS
# The rising edge at each pin: latest late arrival for the insertion, and the
# midpoint of early and late for the skew.
set latest 0.0
set latest_pin ""
set low 1e9
set high -1e9
set groups {}
foreach pin $sinks {
  set name [get_full_name $pin]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($::env(CLOCK) \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    fail "no rising arrival of $::env(CLOCK) at $name"
  }
  set middle [expr {($early + $late) / 2.0}]
  if {$late > $latest} {
    set latest $late
    set latest_pin $name
  }
  if {$middle < $low} {
    set low $middle
    set low_pin $name
  }
  if {$middle > $high} {
    set high $middle
    set high_pin $name
  }
  set level [expr {[regexp {^(u_slice\d+)/} $name -> slice] ? $slice : "top"}]
  set kind [expr {[string match *fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]] ? "macros" : "registers"}]
  dict lappend groups "$level $kind" $middle
}

set report [open $::env(REPORT) w]
dict for {group values} $groups {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%-20s %6d pins, latency %.1f to %.1f ps, mean %.1f ps" $group [llength $values] \
    [lindex $values 0] [lindex $values end] $mean]
  puts $line
  puts $report $line
}
set skew [expr {$high - $low}]
set lines [list \
  [format "clock pins: %d on %s" [llength $sinks] $::env(CLOCK)] \
  [format "insertion: %.1f ps at %s (limit %.1f ps)" $latest $latest_pin $::env(INSERTION_LIMIT)] \
  [format "skew: %.1f ps, from %.1f ps at %s to %.1f ps at %s (limit %.1f ps)" \
    $skew $low $low_pin $high $high_pin $::env(SKEW_LIMIT)]]
foreach line $lines {
  puts $line
  puts $report $line
}

set failed {}
if {$latest > $::env(INSERTION_LIMIT)} {
  lappend failed insertion
}
if {$skew > $::env(SKEW_LIMIT)} {
  lappend failed skew
}
set verdict [expr {[llength $failed] ? "FAIL [join $failed {, }]" : "PASS"}]
puts "clock report: $verdict"
puts $report "verdict: $verdict"
close $report
if {[llength $failed]} {
  exit 1
}
