# SLICE PORT BUDGETS FROM FLAT TIMING
# Sourced by the flat timing session (tests/flat/timing.tcl) once its
# constraints are read, with BUDGETS_REPORT naming the table to write.
#
# For each group of slice ports, over all eight slices, the worst setup
# path through each pin is split at the pin:
#   input   outside = arrival at the pin - reference latency
#   output  outside = reference latency + period - setup uncertainty
#                     - required time at the pin on that path
# where the reference latency is the mean clock arrival at the slice's own
# registers, as the slice's constraints take it (at_mean_arrival). The
# outside time is what the slice's input or output delay must cover. The
# table gives the worst outside time of each group; the budget derivation
# in the Constraints note adds the measured flat-to-level gap to it.
# Every group must have at least one timed pin, or the session fails.

set budgets_groups {
  spine_in  input  {rst_n ing_valid ing_data* ing_be* ing_tag* ing_word* cfg_channel* cfg_timeout* ctl_flush_req}
  spine_out output {ing_credit ctl_flush_done ctl_idle}
  l2_in     input  {l2_ready}
  l2_out    output {l2_valid l2_addr* l2_data* l2_mask* l2_last}
}

# Path points give times in seconds; properties give them in the
# constraints' unit, which is the picosecond.
proc point_ps {value} {
  return [expr {$value * 1e12}]
}

# Mean clock arrival (rise, late) at each slice's registers
proc slice_reference {slice} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -quiet $slice/*/CLK] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *DF* $ref]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20 || $arrival < -1e20} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    fail "no clocked register in $slice"
  }
  return [list [expr {$sum / $count}] $count]
}

set budgets_period [get_property [get_clocks clk] period]
set budgets_uncertainty 28.0
set budgets_lines {}
array set worst {}
array set worst_pin {}
foreach slice $slices {
  lassign [slice_reference $slice] reference registers
  set reference_ps $reference
  lappend budgets_lines [format "reference %s %.1f ps over %d registers" $slice $reference_ps $registers]
  foreach {group direction patterns} $budgets_groups {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $slice/$pattern] {
        if {[get_property $pin direction] ne $direction} {
          continue
        }
        set ends [find_timing_paths -path_delay max -through $pin -group_path_count 1]
        if {![llength $ends]} {
          continue
        }
        set end [lindex $ends 0]
        set name [get_full_name $pin]
        # The path lists leaf pins only. An input is read at the first
        # pin inside the slice, an output at the last pin inside it, which
        # counts the wire between that pin and the slice's edge to the
        # outside and so errs on the safe side.
        set found 0
        set inside_before 0
        foreach point [get_property $end points] {
          set inside [string match $slice/* [get_full_name [$point pin]]]
          if {$direction eq "input" && $inside && !$found} {
            set arrival [point_ps [$point arrival]]
            set found 1
          }
          if {$direction eq "output" && $inside} {
            set arrival [point_ps [$point arrival]]
            set found 1
          }
          if {$direction eq "output" && $found && !$inside} {
            break
          }
        }
        if {!$found} {
          fail "the worst path through $name has no pin inside $slice"
        }
        set slack [get_property $end slack]
        if {$direction eq "input"} {
          set outside [expr {$arrival - $reference_ps}]
        } else {
          # the pin's own required time on this path is its arrival plus
          # the path's slack
          set outside [expr {$reference_ps + $budgets_period - $budgets_uncertainty - $arrival - $slack}]
        }
        if {![info exists worst($group)] || $outside > $worst($group)} {
          set worst($group) $outside
          set worst_pin($group) $name
          set worst_path($group) [format "slack %.1f ps, %s to %s" $slack \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
      }
    }
  }
}

set sink [open $::env(BUDGETS_REPORT) w]
puts $sink "# Slice port budgets from flat timing, func at SS, period [format %.1f $budgets_period] ps"
puts $sink "# netlists $::env(TOP_NETLIST) $::env(SLICE_NETLIST)"
puts $sink "# parasitics $::env(TOP_SPEF), and $::env(SLICE_SPEF) on every slice"
foreach line $budgets_lines {
  puts $sink $line
}
foreach {group direction patterns} $budgets_groups {
  if {![info exists worst($group)]} {
    close $sink
    fail "no timed path through the slice ports of group $group"
  }
  set line [format "outside %s %.1f ps at %s (%s)" $group $worst($group) $worst_pin($group) $worst_path($group)]
  puts $sink $line
  puts $line
}
close $sink
