source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/corners.tcl

set started [clock seconds]
set corners {SS FF}
set level $::env(LEVEL)

# INPUTS
set inputs [list [stage_path 11_final.odb] [stage_path final.spef] $::env(SDC) {*}$block_lefs]
foreach corner $corners {
  lappend inputs {*}[string map [list CORNER $corner] $block_libs]
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
open_corners 11_final $corners
foreach corner $corners {
  read_spef -corner $corner [stage_path final.spef]
}
read_built_constraints

# The hardened blocks are named as their abstracts, and their own registers
# are not counted.
set hard_masters [lmap lef $block_lefs {file rootname [file tail $lef]}]

proc cell_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# Rising edge at a clock pin, midway between its early and late arrival, as
# the clock tree's balance measures it.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    fail "no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

proc measure {pin} {
  global corners arrival clock_of
  foreach corner $corners {
    lassign [clock_arrival $pin $corner] clock_of($pin) arrival($corner,$pin)
  }
  return $pin
}

proc is_macro {cell_name} {
  return [[[[ord::get_db_block] findInst $cell_name] getMaster] isBlock]
}

proc stats {values} {
  if {![llength $values]} {
    return {0 {} {} {}}
  }
  set values [lsort -real $values]
  return [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [lindex $values 0] [lindex $values end]]
}

# GATED GROUPS
# A group is what the gate's output reaches through the clock tree below it,
# up to the next clock gate.
set gate_cells [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  dict set gate_cells [get_full_name $cell] $cell
}
set gates [lsort -dictionary [dict keys $gate_cells]]
if {![llength $gates]} {
  fail "no clock gate in $level"
}
set group_pins [dict create]
set group_flops [dict create]
set group_macros [dict create]
set gated [dict create]
foreach gate $gates {
  set sinks {}
  set flops 0
  set macros 0
  set output [get_pins -of_objects [dict get $gate_cells $gate] -filter "lib_pin_name == GCLK"]
  foreach pin [get_fanout -from $output -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || $master in $hard_masters} {
      continue
    }
    if {[is_macro [get_full_name $cell]]} {
      incr macros
    } else {
      incr flops
    }
    lappend sinks [measure $pin]
    dict set gated [get_full_name $cell] $gate
  }
  if {![llength $sinks]} {
    fail "clock gate $gate drives no register"
  }
  dict set group_pins $gate $sinks
  dict set group_flops $gate $flops
  dict set group_macros $gate $macros
}

# UNGATED REGISTERS
set ungated [dict create]
set block_pins 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in $hard_masters} {
    incr block_pins
    continue
  }
  if {[string match ICG* $master] || [dict exists $gated [get_full_name $cell]]} {
    continue
  }
  dict set ungated [get_full_name $cell] [measure $pin]
}
if {![dict size $ungated]} {
  fail "no ungated register in $level"
}
set by_clock [dict create]
dict for {cell pin} $ungated {
  dict lappend by_clock $clock_of($pin) $cell
}
set clock_order [lsort -command {apply {{a b} {
  expr {[llength [dict get $::by_clock $b]] - [llength [dict get $::by_clock $a]]}}}} [dict keys $by_clock]]

# FED REGISTERS
# Every output that the group's clock launches is followed through the
# combinational logic to the registers it reaches. An ungated register
# reached only at its scan input is counted apart from the functional ones.
proc launched_outputs {pin} {
  set outputs {}
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[llength [get_timing_edges -from $pin -to $output]]} {
      lappend outputs $output
    }
  }
  return $outputs
}

set group_fed [dict create]
set group_scan [dict create]
set group_other [dict create]
set walked 0
foreach gate $gates {
  set sources {}
  foreach pin [dict get $group_pins $gate] {
    lappend sources {*}[launched_outputs $pin]
  }
  incr walked [llength $sources]
  set clock $clock_of([lindex [dict get $group_pins $gate] 0])
  set functional [dict create]
  set scan [dict create]
  set other [dict create]
  if {[llength $sources]} {
    foreach end [get_fanout -from $sources -endpoints_only] {
      set cell [cell_of $end]
      if {![dict exists $ungated $cell]} {
        continue
      }
      set clock_pin [dict get $ungated $cell]
      if {[get_full_name $end] eq [get_full_name $clock_pin]} {
        continue
      }
      if {$clock_of($clock_pin) ne $clock} {
        dict set other $cell 1
      } elseif {[get_property $end lib_pin_name] eq "SI"} {
        dict set scan $cell 1
      } else {
        dict set functional $cell 1
      }
    }
  }
  dict set group_fed $gate [dict keys $functional]
  dict set group_scan $gate [lmap cell [dict keys $scan] {expr {[dict exists $functional $cell] ? [continue] : $cell}}]
  dict set group_other $gate [dict keys $other]
}

# TABLES
proc kind_of {gate} {
  return [regsub -all {\[\d+\]} $gate {[*]}]
}

proc number {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set row_format "%-36s %5s %6s %6s %7s %7s %7s %6s %8s %7s %6s %6s"
set columns {gates flops macros mean min max fed "fed mean" diff scan other}

proc row {label gate_count flops macros pins cells scan other corner} {
  global arrival row_format ungated
  lassign [stats [lmap pin $pins {set arrival($corner,$pin)}]] - mean low high
  lassign [stats [lmap cell $cells {set arrival($corner,[dict get $ungated $cell])}]] fed fed_mean
  set difference [expr {$fed ? $mean - $fed_mean : ""}]
  set line [format $row_format $label $gate_count $flops $macros [number $mean] [number $low] [number $high] \
    $fed [number $fed_mean] [number $difference] $scan $other]
  return [list $line $difference]
}

set kinds [dict create]
foreach gate $gates {
  dict lappend kinds [kind_of $gate] $gate
}

set detail [open $::env(DETAIL) w]
set summary [open $::env(REPORT) w]
set notes [list \
  "$level, clock arrival of each clock-gated register group and of the ungated registers it feeds" \
  "arrival: rising edge at the register clock pins, midway between early and late, routed wires (final.spef), ps" \
  "fed: ungated registers on the same clock reached from the group's outputs through combinational logic" \
  "diff: group mean minus fed mean, positive when the gated group is clocked later" \
  "scan: ungated registers reached only at their scan input" \
  "other: registers on another clock, left out of the fed mean" \
  [format "fanout: every output of every group searched (%d pins), no sampling" $walked]]
if {[llength $hard_masters]} {
  lappend notes "hard blocks ([join $hard_masters {, }]): $block_pins clock pins set aside, only this level's registers count"
}
foreach sink [list $detail $summary] {
  puts $sink [join $notes \n]
}

set worst_count 10
foreach corner $corners {
  set differences {}
  puts $detail "\ncorner $corner\n[format $row_format gate {*}$columns]"
  foreach gate $gates {
    lassign [row $gate 1 [dict get $group_flops $gate] [dict get $group_macros $gate] [dict get $group_pins $gate] \
      [dict get $group_fed $gate] [llength [dict get $group_scan $gate]] [llength [dict get $group_other $gate]] $corner] \
      line difference
    puts $detail $line
    if {$difference ne ""} {
      lappend differences [list $gate $difference]
    }
  }

  puts $summary "\ncorner $corner\n[format $row_format kind {*}$columns]"
  dict for {kind members} $kinds {
    set pins {}
    set fed [dict create]
    set scan [dict create]
    set other [dict create]
    set flops 0
    set macros 0
    foreach gate $members {
      lappend pins {*}[dict get $group_pins $gate]
      incr flops [dict get $group_flops $gate]
      incr macros [dict get $group_macros $gate]
      foreach name {fed scan other} found [list $group_fed $group_scan $group_other] {
        foreach cell [dict get $found $gate] {
          dict set $name $cell 1
        }
      }
    }
    set scan_only [lmap cell [dict keys $scan] {expr {[dict exists $fed $cell] ? [continue] : $cell}}]
    puts $summary [lindex [row $kind [llength $members] $flops $macros $pins [dict keys $fed] \
      [llength $scan_only] [dict size $other] $corner] 0]
  }
  foreach clock $clock_order {
    set cells [dict get $by_clock $clock]
    set macros [llength [lmap cell $cells {expr {[is_macro $cell] ? $cell : [continue]}}]]
    lassign [stats [lmap cell $cells {set arrival($corner,[dict get $ungated $cell])}]] count mean low high
    set line [format $row_format "ungated registers on $clock" - [expr {$count - $macros}] $macros \
      [number $mean] [number $low] [number $high] - - - - -]
    puts $summary $line
    puts $detail $line
  }

  puts $summary "\nworst differences at $corner"
  foreach item [lrange [lsort -real -decreasing -index 1 $differences] 0 [expr {$worst_count - 1}]] {
    lassign $item gate difference
    puts $summary [format "%7.1f ps  %-36s %4d fed" $difference $gate [llength [dict get $group_fed $gate]]]
  }
}
close $detail
close $summary
puts [format "clock groups: %s, %d gates, %d ungated registers, %d s" $level [llength $gates] [dict size $ungated] \
  [expr {[clock seconds] - $started}]]
