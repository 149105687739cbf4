# LEVEL DATABASE
# A level's routed database and its extracted wires at SS in func. The flat
# timing script links both levels itself and sources this file once its
# constraints are read, so that part is skipped there.
if {[info exists ::env(PATHS_DB)]} {
  source $::env(FLOW_DIR)/platform.tcl
  source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
  source $::env(FLOW_DIR)/corners.tcl
  if {[info exists ::env(KIT_UPDATE)]} {
    set lib_dir $::env(KIT_UPDATE)/lib
  }
  set paths_spef $::env(RESULTS)/final.spef
  if {![file readable $paths_spef]} {
    fail "no parasitics file '$paths_spef'"
  }
  open_corners $::env(PATHS_DB) {SS}
  read_spef -corner SS $paths_spef
  set ssc_mode func
  read_built_constraints
  set paths_sources [list "database [stage_path $::env(PATHS_DB).odb]" "parasitics $paths_spef"]
} else {
  set paths_sources [list "netlists $::env(TOP_NETLIST) $::env(SLICE_NETLIST)" \
    "parasitics $::env(TOP_SPEF), and $::env(SLICE_SPEF) on every slice"]
}
set paths_count 5

# PATH REPORT
# One path per endpoint, worst first over every path group. The input pins
# are shown so that each cell arc and each wire is a line of its own.
proc report_setup_paths {count} {
  with_output_to_variable text [list report_checks -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack -format full -fields {input_pin} -digits 3]
  return $text
}

# Rounding to three digits leaves at most 1.5 fs between a time and the
# sum of its parts, so each sum is checked to 3 fs a term.
proc near {a b {terms 1}} {
  return [expr {abs($a - $b) <= 0.003 * $terms}]
}

proc instance_of {pin} {
  set cut [string last / $pin]
  return [expr {$cut < 0 ? "" : [string range $pin 0 [expr {$cut - 1}]]}]
}

# Every line of the report must be one of the kinds below, so a change of
# format stops the run rather than leaving a column out.
proc parse_path {block} {
  set path [dict create header "" pins {} launch_latency "" capture_latency "" external "" setup "" crpr "" outside 0.0]
  set section header
  set time ""
  foreach line [split $block \n] {
    if {[string trim $line] eq "" || [regexp {^\s*-+\s*$} $line] || [regexp {^\s*Delay\s+Time\s+Description} $line]} {
      continue
    }
    if {$section eq "done"} {
      fail "path line after the slack: '$line'"
    }
    if {$section eq "header"} {
      if {[regexp {^\s*Path Type:} $line]} {
        set section launch
      } else {
        dict append path header "[string trim $line] "
      }
      continue
    }
    if {![regexp {^\s*((?:-?\d+\.\d+\s+){1,2})([\^v]\s+)?(\S.*?)\s*$} $line -> numbers edge text]} {
      fail "path line not understood: '$line'"
    }
    set numbers [regexp -all -inline {\S+} $numbers]
    if {[llength $numbers] == 2} {
      lassign $numbers delay value
    } else {
      set delay ""
      set value [lindex $numbers 0]
    }

    # Slack section: required, arrival, slack
    if {$section eq "summary"} {
      switch -regexp -- $text {
        {^data required time$} {}
        {^data arrival time$} {}
        {^slack \((MET|VIOLATED)\)$} {
          dict set path slack $value
          if {![near $value [expr {[dict get $path required] - [dict get $path arrival]}] 2]} {
            fail "slack $value is not required less arrival time"
          }
          set section done
        }
        default {
          fail "path line not understood: '$line'"
        }
      }
      continue
    }

    # Running time: each line adds its delay. A path under a delay limit
    # that ignores clock latency starts at its launch time, not at zero.
    if {$time eq ""} {
      if {$delay ne ""} {
        set time [expr {$value - $delay}]
      } else {
        set time $value
      }
      if {$section eq "launch"} {
        dict set path outside $time
      }
    }
    if {$delay ne ""} {
      if {![near $value [expr {$time + $delay}]]} {
        fail "time $value is not $time plus $delay in '$line'"
      }
    } elseif {![near $value $time]} {
      fail "time $value does not follow $time in '$line'"
    }
    set time $value
    set pin_line [regexp {^(\S+) \((\S+)\)$} $text -> pin cell]
    if {$section eq "launch" && !$pin_line && $delay ne ""} {
      dict set path outside [expr {[dict get $path outside] + $delay}]
    }

    if {[regexp {^clock network delay \((propagated|ideal)\)$} $text]} {
      dict set path ${section}_latency $delay
    } elseif {$section eq "capture" && $text eq "clock reconvergence pessimism"} {
      dict set path crpr $delay
    } elseif {[regexp {^clock \S+ \((rise|fall) edge\)$} $text]
        || $text in {"clock uncertainty" "max_delay" "min_delay"}} {
    } elseif {$section eq "launch" && $text eq "input external delay"} {
      dict set path external $delay
    } elseif {$section eq "capture" && $text eq "output external delay"} {
      dict set path external [expr {-$delay}]
    } elseif {$section eq "capture" && [regexp {^(library setup|library recovery|clock gating setup) time$} $text]} {
      dict set path setup [expr {-$delay}]
    } elseif {$text eq "data arrival time" && $section eq "launch"} {
      dict set path arrival $value
      set section capture
      set time ""
    } elseif {$text eq "data required time" && $section eq "capture"} {
      dict set path required $value
      set section summary
    } elseif {$pin_line} {
      if {$section eq "launch"} {
        dict lappend path pins [list $pin $cell [expr {$delay eq "" ? 0.0 : $delay}]]
      } elseif {$delay ne ""} {
        fail "capture clock pin with a delay in '$line'"
      }
    } else {
      fail "path line not understood: '$line'"
    }
  }
  if {$section ne "done" || ![llength [dict get $path pins]]} {
    fail "path report ends before its slack: [string range $block 0 200]"
  }
  return [measure_path $path]
}

# STAGES AND DELAYS
# A pin on the same instance as the pin before it ends a cell arc, any
# other pin ends a wire. The delay at an input port is its driving cell's.
proc measure_path {path} {
  set pins [dict get $path pins]
  set stages 0
  set cell 0.0
  set wire 0.0
  set previous ""
  foreach entry $pins {
    lassign $entry pin kind delay
    if {$previous eq ""} {
      set cell [expr {$cell + $delay}]
    } elseif {$kind ni {in out} && [instance_of $pin] eq [instance_of $previous] && [instance_of $pin] ne ""} {
      incr stages
      set cell [expr {$cell + $delay}]
    } else {
      set wire [expr {$wire + $delay}]
    }
    set previous $pin
  }
  set start [lindex $pins 0]
  set end [lindex $pins end]
  dict set path start [lindex $start 0]
  dict set path end [lindex $end 0]
  dict set path stages $stages
  dict set path cell $cell
  dict set path wire $wire

  if {![near [dict get $path arrival] [expr {[dict get $path outside] + $cell + $wire}] [expr {[llength $pins] + 3}]]} {
    fail "arrival [dict get $path arrival] is not the sum of its parts at [dict get $path end]"
  }
  dict set path class [path_class $path [lindex $start 1] [lindex $end 1]]
  return $path
}

# CLASS
# What the path spends its period on, by its two ends: a port and its
# budget, the staging macro, a slice's timing view at the top, a clock gate
# or logic between registers.
proc path_class {path start_cell end_cell} {
  if {$start_cell eq "in"} {
    return "input port budget"
  }
  if {$end_cell eq "out"} {
    return "output port budget"
  }
  if {[string match fakeregfile* $start_cell]} {
    return "macro read (clock-to-output of $start_cell)"
  }
  if {[string match fakeregfile* $end_cell]} {
    return "into macro setup ($end_cell)"
  }
  if {[string match ssc_slice* $start_cell]} {
    return "out of a slice (clock-to-output of its view)"
  }
  if {[string match ssc_slice* $end_cell]} {
    return "into a slice (setup of its view)"
  }
  if {[string match "*clock gating-check end-point*" [dict get $path header]]} {
    return "register to clock gate enable"
  }
  return "register to register logic"
}

# TABLE
set report [report_setup_paths $paths_count]
set sink [open [file rootname $::env(PATHS_REPORT)].rpt w]
puts $sink $report
close $sink
set starts [lmap match [regexp -all -indices -inline {(?n)^Startpoint:} $report] {lindex $match 0}]
lappend starts [string length $report]
set ranked {}
foreach from [lrange $starts 0 end-1] to [lrange $starts 1 end] {
  set path [parse_path [string range $report $from [expr {$to - 1}]]]
  lappend ranked [list [dict get $path slack] $path]
}
if {[llength $ranked] < $paths_count} {
  fail "only [llength $ranked] setup paths reported, expected $paths_count"
}
set paths [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$paths_count - 1}]] {lindex $entry 1}]

set ends [lsort -unique [lmap path $paths {dict get $path end}]]
if {[llength $ends] != $paths_count} {
  fail "the $paths_count worst paths share endpoints: [join [lmap path $paths {dict get $path end}] {, }]"
}
set worst [sta::worst_slack -max]
if {![near $worst [dict get [lindex $paths 0] slack] 2]} {
  fail "worst setup slack $worst ps, but the worst path reported has [dict get [lindex $paths 0] slack] ps"
}

set period [get_property [get_clocks clk] period]
set scope [expr {[info exists ::env(PATHS_DB)] ? "routed level" : "flat, both levels"}]
set sink [open $::env(PATHS_REPORT) w]
puts $sink [format "%s, %s, SS, func, clk at %.1f ps" [current_design] $scope $period]
foreach source $paths_sources {
  puts $sink $source
}
puts $sink [format "worst setup slack %.1f ps, total negative slack %.1f ps" $worst \
  [sta::total_negative_slack -max]]
puts $sink ""
puts $sink [format "%2s %8s %6s %8s %8s %8s %8s %8s %8s %8s  %s" # slack stages cell wire launch capture crpr port setup class]
set rank 0
foreach path $paths {
  incr rank
  set row [list $rank [dict get $path slack] [dict get $path stages] [dict get $path cell] [dict get $path wire]]
  foreach key {launch_latency capture_latency crpr external setup} {
    set value [dict get $path $key]
    lappend row [expr {$value eq "" ? "-" : [format %.1f $value]}]
  }
  puts $sink [format "%2d %8.1f %6d %8.1f %8.1f %8s %8s %8s %8s %8s  %s" {*}$row [dict get $path class]]
  puts $sink "   from [dict get $path start]"
  puts $sink "   to   [dict get $path end]"
}
puts $sink ""
puts $sink "Times in ps. Stages count the cells on the data path, the launching register or macro included."
puts $sink "Cell delay includes an input port's driving cell. Launch and capture are the clock latencies,"
puts $sink "crpr the clock reconvergence pessimism removed, and port the port's external delay."
close $sink
puts "setup paths: worst [format %.1f $worst] ps, table in $::env(PATHS_REPORT)"
