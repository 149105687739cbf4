source flow/platform.tcl

set lib_dir $::env(KIT_UPDATE)/lib
set stem $::env(STEM)

# FLAT DESIGN
# Both netlists at the typical corner of the updated kit, every slice as
# its own gate netlist. A layout tool needs the cells' LEF to link and keeps
# the hierarchy only when told to.
set layout_tool [expr {[info commands read_lef] ne ""}]
if {$layout_tool} {
  read_physical
}
read_timing TT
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
# Nets that an ECO added after extraction have no parasitics, nor do the
# few open outputs. Up to 1% of the drivers may lack them, and more means a
# parasitics file that does not fit the netlist.
foreach file [list $::env(TOP_SPEF) $::env(SLICE_SPEF)] {
  if {![file readable $file]} {
    fail "no parasitics file '$file'"
  }
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]} {
  fail "parasitic annotation report not understood"
}
set drivers [llength [get_pins -hierarchical -filter "direction == output"]]
if {$unannotated_drivers > 0.01 * $drivers} {
  fail "$unannotated_drivers of $drivers drivers have no parasitics"
}

# CONSTRAINTS
set ::clock_tree_built 1
set ssc_mode shift
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
# Every pin must take its activity from the dump. A pin left out would
# get an activity guessed from its inputs.
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
with_output_to_variable annotation {report_activity_annotation}
if {![regexp {vcd\s+(\d+)} $annotation -> annotated_pins] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated_pins]} {
  fail "activity annotation report not understood: $annotation"
}
if {$annotated_pins == 0 || $unannotated_pins > 0} {
  fail "$annotated_pins pins annotated from $::env(VCD), $unannotated_pins left out"
}

# POWER
proc power_groups {} {
  with_output_to_variable text {report_power -digits 6}
  set groups {}
  foreach name {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$name\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      fail "power report has no $name row"
    }
    dict set groups [string tolower $name] [list $internal $switching $leakage $total]
  }
  return [list $groups $text]
}

lassign [power_groups] groups text
set report [open $stem.rpt w]
puts $report $text

set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
if {![llength $macros]} {
  fail "no staging macro in the design"
}
with_output_to_variable text [list report_power -instances $macros -digits 6]
puts $report $text

# MACRO INPUTS
# Transitions a second on each input of the macros, summed by port over
# all macros, for the comparison with the macro's Liberty.
set clock_pins {}
set densities {}
foreach pin [get_pins -of_objects $macros] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set port [get_property $pin lib_pin_name]
  regsub {\[\d+\]$} $port {} port
  if {$port in {rclk wclk}} {
    lappend clock_pins $pin
  }
  lassign [get_property $pin activity] density duty origin
  if {$origin ne "vcd"} {
    fail "[get_full_name $pin] takes its activity from $origin, not from the dump"
  }
  if {![dict exists $densities $port]} {
    dict set densities $port 0.0
  }
  dict set densities $port [expr {[dict get $densities $port] + $density}]
}

# ONE SLICE
# The leaf cells of u_slice0, macros included, for one slice's own share
set slice_power {0.0 0.0 0.0 0.0}
set slice_cells 0
foreach inst [get_cells u_slice0/*] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set slice_power [lmap sum $slice_power part [sta::instance_power $inst [sta::cmd_scene]] {expr {$sum + $part}}]
  incr slice_cells
}
if {$slice_cells == 0} {
  fail "no leaf cell under u_slice0"
}

# MACRO CLOCK PINS
# The share of the clock pins is what the macros' internal power loses
# when those pins alone are set still.
set_power_activity -pins $clock_pins -density 0 -duty 0
lassign [power_groups] still text
puts $report "MACRO CLOCK PINS SET STILL\n$text"
close $report
set macro_clock_pins [expr {[lindex [dict get $groups macro] 0] - [lindex [dict get $still macro] 0]}]

# SUMMARY
# Power in W. The last line is the verdict, and a run that stops before it
# fails.
set summary [open $stem.txt w]
foreach {key value} [list macros [llength $macros] macro_clock_pin_count [llength $clock_pins] \
                       annotated_pins $annotated_pins drivers $drivers unannotated_drivers $unannotated_drivers] {
  puts $summary "$key $value"
}
dict for {name values} $groups {
  puts $summary "$name [join $values { }]"
}
puts $summary "macro_clock_pins $macro_clock_pins"
puts $summary "slice u_slice0 $slice_cells [join $slice_power { }]"
dict for {port density} $densities {
  puts $summary "density $port $density"
}
puts $summary "verdict PASS"
close $summary
puts "shift power: [lindex [dict get $groups total] 3] W, report $stem.rpt"
