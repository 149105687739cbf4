source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
open_stage 7_dplace
read_sdc $::env(SDC)
source $rc_tcl

set db [ord::get_db]
set block [ord::get_db_block]

# TRIAL TRUNK
# The clock runs from its pin at the southwest corner north through the
# input column to the spine, east along the spine, and splits as an H-tree
# to the clock pin in the middle of each slice's ingress edge. Nothing of
# it is saved; it only prices the trunk before the tree is built.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clock_net [[$block findBTerm $clock_port] getNet]
set port_box [[$block findBTerm $clock_port] getBBox]
set slice_pins {}
set other_loads {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins $iterm
  } else {
    lappend other_loads $iterm
  }
}
if {[llength $slice_pins] != 8} {
  fail "expected eight slice clock pins on $clock_port, found [llength $slice_pins]"
}
set ys [lmap p $slice_pins {lindex [pin_center $p] 1}]
set spine_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set column_xs [lsort -integer -unique [lmap p $slice_pins {lindex [pin_center $p] 0}]]
set trunk_x [dbu [expr {$input_column / 2}]]

set count 0
proc add_buffer {master x y input_net {prefix trunk}} {
  global block count
  set inst [odb::dbInst_create $block $master ${prefix}_buffer_$count]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${prefix}_net_$count]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  incr count
  return $net
}
set trunk_master [$db findMaster $trunk_buffer]
# Each slice pin is stood in for by the root buffer that the slice's own
# tree will put behind it; the view's pin carries every sink of the
# untreed slice and would price the trunk far too slow.
set sink_master [$db findMaster $trunk_sink]
set sinks {}
set segment [dbu $trunk_segment]

# the top's own registers keep a branch of their own, off the trial
set other_net [add_buffer $trunk_master [$port_box xMax] [$port_box yMin] $clock_net registers]
foreach iterm $other_loads {
  $iterm disconnect
  $iterm connect $other_net
}
foreach iterm $slice_pins {
  $iterm disconnect
}

# north through the input column, then east to the middle of the spine
set net [add_buffer $trunk_master [expr {[$port_box xMax] + [dbu 2]}] [$port_box yMin] $clock_net]
set y [$port_box yMin]
while {$spine_y - $y > $segment} {
  set y [expr {$y + $segment}]
  set net [add_buffer $trunk_master $trunk_x $y $net]
}
set net [add_buffer $trunk_master $trunk_x $spine_y $net]
set middle_x [expr {([lindex $column_xs 1] + [lindex $column_xs 2]) / 2}]
set x $trunk_x
while {$middle_x - $x > $segment} {
  set x [expr {$x + $segment}]
  set net [add_buffer $trunk_master $x $spine_y $net]
}
set root [add_buffer $trunk_master $middle_x $spine_y $net]

# H-tree: halves, then columns, each column buffer feeding its two slices
foreach half {{0 1} {2 3}} {
  set half_x [expr {([lindex $column_xs [lindex $half 0]] + [lindex $column_xs [lindex $half 1]]) / 2}]
  set half_net [add_buffer $trunk_master $half_x $spine_y $root]
  foreach column $half {
    set column_x [lindex $column_xs $column]
    set column_net [add_buffer $trunk_master $column_x $spine_y $half_net]
    foreach iterm $slice_pins {
      if {[lindex [pin_center $iterm] 0] == $column_x} {
        lassign [pin_center $iterm] px py
        set sink [odb::dbInst_create $block $sink_master trunk_sink_[[$iterm getInst] getName]]
        $sink setLocation $px $py
        $sink setPlacementStatus PLACED
        [$sink findITerm A] connect $column_net
        dict set sinks [$iterm getName] [$sink findITerm A]
      }
    }
  }
}

# PATH LENGTH
# wire from the clock pin to each sink, along its chain of buffers
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set longest 0
dict for {name sink} $sinks {
  set length 0
  set here [pin_center $sink]
  set net [$sink getNet]
  while {$net ne $clock_net} {
    set driver [driver_pin $net]
    set there [pin_center $driver]
    set length [expr {$length + abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
    set input [[$driver getInst] findITerm A]
    set here [pin_center $input]
    set net [$input getNet]
  }
  set length [expr {$length + abs([lindex $here 0] - ([$port_box xMin] + [$port_box xMax]) / 2) + abs([lindex $here 1] - ([$port_box yMin] + [$port_box yMax]) / 2)}]
  set longest [expr {max($longest, $length)}]
}

# TIMING
# The estimator prices these new nets as signal nets, so both kinds get
# the trunk layer's values; nothing else is measured here.
set hook $::env(TOOL_HOOKS)/trunk_estimate.tcl
if {[file exists $hook]} {
  source $hook
}
set_propagated_clock [all_clocks]
foreach layer $trunk_layers {
  set_wire_rc -clock -layer $layer
  set_wire_rc -signal -layer $layer
  estimate_parasitics -placement
  set worst 0.0
  set best 1e9
  dict for {name sink} $sinks {
    with_output_to_variable text {
      report_arrival [get_pins [[$sink getInst] getName]/A]
    }
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> time]} {
      fail "no clock arrival at the sink of $name: $text"
    }
    puts [format "trunk on %s: %-14s %6.1f ps" $layer $name $time]
    set worst [expr {max($worst, $time)}]
    set best [expr {min($best, $time)}]
  }
  puts [format "trunk on %s: %d buffers of %s, longest path %.0f um, insertion %.1f to %.1f ps, skew %.1f ps" \
    $layer [expr {$count - 1}] $trunk_buffer [um $longest] $best $worst [expr {$worst - $best}]]
}
