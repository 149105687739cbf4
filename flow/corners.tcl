# SESSIONS OVER CORNERS
# From the clock tree on, each stage times every corner of repair_corners in
# one session, so that hold is repaired at the slow and the fast corner
# together. The staging macro has one view, which every corner reads.
proc open_corners {name corners} {
  global block_libs
  read_physical
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] [string map [list CORNER $corner] $block_libs]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db [stage_path $name.odb]
}

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read with the tree marked as built, and read again
# whenever the wires are priced anew.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Hold repair in two passes: functional paths to the full margin while the
# shift paths are set aside, then every path to the shift margin. The
# exception lives only in this session and is removed before any report.
proc repair_hold {functional_margin shift_margin shift_pins cells} {
  guard_port_buffers 1
  unset_dont_use $cells
  set shift_ends [get_pins -hierarchical $shift_pins]
  set_false_path -hold -to $shift_ends
  repair_timing -hold -hold_margin $functional_margin
  unset_path_exceptions -hold -to $shift_ends
  repair_timing -hold -hold_margin $shift_margin
  set_dont_use $cells
  guard_port_buffers 0
}

# The ports named in hold_guard_ports, their buffers and, where the entry
# loads have a branch of their own, the nets to the other loads are held
# in hold repair, since the port paths through them are setup-critical.
# Hold delay then goes in on the branch that needs it.
proc guard_port_buffers {on} {
  if {![info exists ::hold_guard_ports]} {
    return
  }
  set block [ord::get_db_block]
  foreach name [ports_matching $::hold_guard_ports] {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    [$bterm getNet] setDoNotTouch $on
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set buffer [$iterm getInst]
      $buffer setDoNotTouch $on
      set output [[$buffer findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[string match input_branch* [[$load getInst] getName]]} {
          $output setDoNotTouch $on
        }
      }
    }
  }
}

# CORNER REPORT
proc report_corners {corners} {
  foreach corner $corners {
    puts [format "report: %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  report_clock_arrivals $corners
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Latency of each clock pin, midway between its early and late arrival of
# the rising edge; registers and macro pins apart.
proc report_clock_arrivals {corners} {
  set pins [all_registers -clock_pins]
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
          lappend macro_pins $pin
        }
      }
    }
  }
  foreach corner $corners {
    set latency [dict create registers {} macros {}]
    foreach kind {registers macros} kind_pins [list $pins $macro_pins] {
      foreach pin $kind_pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
          dict lappend latency $kind [expr {($early + $late) / 2.0}]
        }
      }
    }
    foreach kind {registers macros} {
      set values [lsort -real [dict get $latency $kind]]
      if {$values eq ""} {
        puts "report: $corner clock at $kind: none"
        continue
      }
      set low [lindex $values 0]
      set high [lindex $values end]
      puts [format "report: %s clock at %d %s: latency %.1f to %.1f ps, skew %.1f ps" \
        $corner [llength $values] $kind $low $high [expr {$high - $low}]]
    }
  }
  set slew 0.0
  foreach pin [concat $pins $macro_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts [format "report: clock slew at clock pins %.1f ps, worst corner" $slew]
}

proc routed_length {} {
  set length 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      incr length [$wire getLength]
    }
  }
  return [um $length]
}
