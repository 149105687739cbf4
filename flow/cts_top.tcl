source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/corners.tcl
open_corners 7_dplace $repair_corners
read_sdc $::env(SDC)
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]

proc center_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NETS AT THE SLICES
set hook $::env(TOOL_HOOKS)/hooks/block_nets.tcl
if {[file exists $hook]} {
  source $hook
}

# SCAN PORT NETS
# The scan chains of the slices, and the top's own, end up to 470 um from
# their ports on the west edge. Placement left strings of small buffers on
# the nets between, since the layout mode times scan ports for hold alone,
# while functional timing gives them a fifth of the period. Their buffers
# are taken out, and each net gets repeaters at even steps, west along the
# far end's row and then along the edge. The repeaters are held at their
# size, since no repair here sees their setup. A repeater drives up to
# scan_repeater_step of wire; the segment that a slice's own scan output
# drives stays within scan_repeater_first_step, since that pin's buffer is
# weaker.
proc buffers_to_end {net direction} {
  set found {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set ends [lmap iterm [$net getITerms] {expr {
      ($direction eq "out" ? [$iterm isOutputSignal] : [$iterm isInputSignal]) ? $iterm : [continue]}}]
    if {[llength $ends] != 1} {
      return {}
    }
    set cell [[lindex $ends 0] getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      # A driver that has other loads keeps the first buffer, which then
      # starts the repeaters.
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {$direction eq "out" && [llength $loads] + [llength [$net getBTerms]] > 1} {
        if {![llength $found]} {
          return {}
        }
        set kept [[ord::get_db_block] findInst [lindex $found end]]
        return [list [lrange $found 0 end-1] [$kept findITerm Y]]
      }
      return [list $found [lindex $ends 0]]
    }
    lappend found [$cell getName]
    set net [[$cell findITerm [expr {$direction eq "out" ? "A" : "Y"}]] getNet]
  }
  return {}
}
set scan_buffers {}
set scan_nets {}
foreach name [ports_matching $scan_ports] {
  set bterm [$block findBTerm $name]
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "out" : "in"}]
  set found [buffers_to_end [$bterm getNet] $direction]
  if {$found ne ""} {
    lappend scan_buffers {*}[lindex $found 0]
    lappend scan_nets [list $bterm [lindex $found 1] $direction]
  }
}
if {[llength $scan_buffers]} {
  remove_buffers {*}$scan_buffers
}
set repeaters {}
foreach item $scan_nets {
  lassign $item bterm far_pin direction
  set port_xy [center_of $bterm]
  set far_xy [center_of $far_pin]
  set bend [list [lindex $port_xy 0] [lindex $far_xy 1]]
  lassign [expr {$direction eq "out" ? [list $far_xy $port_xy] : [list $port_xy $far_xy]}] start end
  set first [expr {abs([lindex $bend 0] - [lindex $start 0]) + abs([lindex $bend 1] - [lindex $start 1])}]
  set second [expr {abs([lindex $end 0] - [lindex $bend 0]) + abs([lindex $end 1] - [lindex $bend 1])}]
  set length [expr {$first + $second}]
  set step [dbu $scan_repeater_step]
  set lead [expr {$direction eq "out" && [[[$far_pin getInst] getMaster] isBlock] ? [dbu $scan_repeater_first_step] : $step}]
  set count [expr {$length <= $lead ? 0 : int(ceil(double($length - $lead) / $step))}]
  puts [format "scan port net %s: %.0f um to %s, %d repeaters" [$bterm getName] [um $length] \
    [[$far_pin getInst] getName] $count]
  set net [$far_pin getNet]
  set even [expr {$length / ($count + 1.0)}]
  for {set k 1} {$k <= $count} {incr k} {
    if {$even <= $lead} {
      set along [expr {$even * $k}]
    } else {
      set along [expr {$lead + ($length - $lead) * ($k - 1.0) / $count}]
    }
    if {$along <= $first} {
      set share [expr {$along / max($first, 1)}]
      set from $start
      set to $bend
    } else {
      set share [expr {($along - $first) / max($second, 1)}]
      set from $bend
      set to $end
    }
    set x [um [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share)}]]
    set y [um [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share)}]]
    set name scan_repeater_[llength $repeaters]
    set inst [insert_buffer -buffer_cell $scan_repeater -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
    set repeater [$block findInst [get_full_name $inst]]
    lappend repeaters $repeater
    set net [[$repeater findITerm Y] getNet]
  }
}
foreach repeater $repeaters {
  $repeater setDoNotTouch 1
}
puts "scan port nets: [llength $scan_nets], [llength $scan_buffers] buffers taken out, [llength $repeaters] repeaters"

buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# L2 READY
# The slice samples l2_ready close behind its pin, so its hold check and
# that of the L2 outputs share about 11 ps at the fast corner, whichever way
# the clocks are offset. A longer l2_ready wire, where the router can lay
# it, pays for its hold time without a cell.
set long_nets [lmap name [ports_matching $l2_ready_ports] {[[$block findBTerm $name] getNet] getName}]

# CLOCK TRUNK
# clk runs from its pin at the southwest corner north through the input
# column, east along the spine to its middle, and splits there as an H-tree:
# halves, then columns, each column buffer driving the clock pins of the
# slice pair above and below it. Buffers stand at even steps of at most
# clock_trunk_segment along the way.
proc add_clock_buffer {master x y input_net name} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

set clock_net [[$block findBTerm $clock_port] getNet]
set port_box [[$block findBTerm $clock_port] getBBox]
set slice_pins {}
set register_pins {}
set gate_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend slice_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm disconnect
}
if {[llength $slice_pins] != 8} {
  fail "expected eight slice clock pins on $clock_port, found [llength $slice_pins]"
}
set ys [lmap pin $slice_pins {lindex [center_of $pin] 1}]
set spine_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set column_xs [lsort -integer -unique [lmap pin $slice_pins {lindex [center_of $pin] 0}]]
set middle_x [expr {([lindex $column_xs 1] + [lindex $column_xs 2]) / 2}]

set trunk_master [$db findMaster $clock_trunk_buffer]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set corners [list [list [dbu $clock_trunk_x] $port_y] [list [dbu $clock_trunk_x] $spine_y] [list $middle_x $spine_y]]
set path_length [expr {abs($spine_y - $port_y) + abs($middle_x - [dbu $clock_trunk_x])}]
set steps [expr {int(ceil(double($path_length) / [dbu $clock_trunk_segment]))}]

set net [add_clock_buffer $trunk_master [expr {[$port_box xMax] + [dbu 2]}] $port_y $clock_net clock_trunk_0]
set trunk_nets [list $net]
set trunk_feeds [list $clock_net]
for {set step 1} {$step <= $steps} {incr step} {
  set left [expr {$path_length * $step / double($steps)}]
  set from [list [dbu $clock_trunk_x] $port_y]
  foreach to [lrange $corners 1 end] {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$left <= $length} {
      break
    }
    set left [expr {$left - $length}]
    set from $to
  }
  set share [expr {$length > 0 ? $left / $length : 0.0}]
  set x [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share)}]
  set y [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share)}]
  lappend trunk_feeds $net
  set net [add_clock_buffer $trunk_master $x $y $net clock_trunk_$step]
  lappend trunk_nets $net
}
set root_net $net

foreach half {{0 1} {2 3}} side {west east} {
  set half_x [expr {([lindex $column_xs [lindex $half 0]] + [lindex $column_xs [lindex $half 1]]) / 2}]
  set half_net [add_clock_buffer $trunk_master $half_x $spine_y $root_net clock_trunk_$side]
  lappend trunk_nets $half_net
  foreach column $half {
    set column_x [lindex $column_xs $column]
    set column_net [add_clock_buffer $trunk_master $column_x $spine_y $half_net clock_trunk_column$column]
    lappend trunk_nets $column_net
    foreach iterm $slice_pins {
      if {[lindex [center_of $iterm] 0] == $column_x} {
        $iterm connect $column_net
      }
    }
  }
}
puts [format "clock trunk: %d buffers of %s, %.0f um from the pin to the root in %d steps" \
  [llength $trunk_nets] $clock_trunk_buffer [um $path_length] $steps]

# The trunk is held to the upper layers at twice the width and spacing.
set trunk_layers [join $clock_trunk_layers :]
create_ndr -name clock_trunk -width [list $trunk_layers *2] -spacing [list $trunk_layers *2]
set net_routing {}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend net_routing [list [$net getName] -layers [join $clock_trunk_layers -]]
}

foreach net $long_nets {
  lappend net_routing [list $net -min_length $l2_ready_min_length]
}
set hook $::env(TOOL_HOOKS)/hooks/net_routing.tcl
if {[file exists $hook]} {
  source $hook
}

# REGISTER BRANCHES
# The top's registers leave the trunk clock_tap_stages before the root, at
# the buffer that drives that stage, so that they share most of its path
# with the slices. Free registers hang on one branch; each clock gate's own
# register group is balanced through the gate, which gets a branch of its
# own ahead of the free registers' tree.
set tap_feed [lindex $trunk_feeds end-$clock_tap_stages]
set tap_driver [lindex [lmap iterm [$tap_feed getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
set tap_location [center_of $tap_driver]
set tap_master [$db findMaster $clock_tap_buffer]
set register_net [add_clock_buffer $tap_master {*}$tap_location $tap_feed clock_tap_registers]
foreach iterm $register_pins {
  $iterm connect $register_net
}
set gate_net [add_clock_buffer $tap_master {*}$tap_location $tap_feed clock_tap_gates]
foreach iterm $gate_pins {
  $iterm connect $gate_net
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_t* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# REGISTER TREES
# Only the nets listed get a tree: the two branches, the gated nets and pclk.
# Each group of registers is named with the place where its delay goes in:
# a net for the free registers, the gate's clock pin for a gated group.
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set groups [dict create registers [list -net [$register_net getName] [lmap iterm $register_pins {iterm_name $iterm}]]]
set tree_nets [list [$register_net getName] [$gate_net getName]]
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads [lmap load [$gated_net getITerms] {expr {[$load isInputSignal] ? [iterm_name $load] : [continue]}}]
  dict set groups [$gate getName] [list -load_pins [iterm_name $iterm] $loads]
  lappend tree_nets [$gated_net getName]
}
lappend tree_nets [[[$block findBTerm $apb_clock_port] getNet] getName]
set_wire_rc -clock -layer $clock_wire_layer
set clock_tree_args {}
set hook $::env(TOOL_HOOKS)/hooks/clock_tree.tcl
if {[file exists $hook]} {
  source $hook
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets $tree_nets {*}$clock_tree_args
read_built_constraints
estimate_parasitics -placement

# BALANCE TO THE SLICES
# The top's registers are clocked as late as the slices' own registers,
# which lie the view's clock tree path behind the slice pin. Each group is
# delayed by buffers ahead of its tree until its mean latency at the slow
# corner is within half a buffer of the target. A group that comes out
# later than the slices' registers sets the target for the others. The
# gated groups then aim at the mean that the free registers reached, since
# they feed them and are fed at the mean arrival through the input ports.
proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      fail "no clock arrival at $pin"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

proc sample {items count} {
  set step [expr {max(1, [llength $items] / $count)}]
  set picked {}
  for {set i 0} {$i < [llength $items]} {incr i $step} {
    lappend picked [lindex $items $i]
  }
  return $picked
}

# clock tree path of a block pin from its Liberty view, at the pin's slew
proc block_clock_latency {iterm corner} {
  global block_libs
  set pin [[$iterm getMTerm] getName]
  set slew [get_property [get_pins [iterm_name $iterm]] slew_max]
  foreach lib [string map [list CORNER $corner] $block_libs] {
    set source [open $lib]
    set text [read $source]
    close $source
    set start [string first "pin(\"$pin\")" $text]
    set at [string first "max_clock_tree_path" $text $start]
    if {$start < 0 || $at < 0
        || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      continue
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> slews]} {
      continue
    }
    set slews [split $slews ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set v0 [lindex $values [expr {$i - 1}]]
    set v1 [lindex $values $i]
    return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
  }
  fail "no clock tree path for pin $pin in $block_libs at $corner"
}

set slice_latency [block_clock_latency [lindex $slice_pins 0] SS]
set slice_arrival [mean_arrival [lmap iterm $slice_pins {iterm_name $iterm}] SS]
set target [expr {$slice_arrival + $slice_latency}]
set natural {}
dict for {name group} $groups {
  dict set natural $name [mean_arrival [sample [lindex $group 2] 200] SS]
}
puts [format "clock balance: slice pins at %.1f ps, slice registers at %.1f ps, top groups %s" \
  $slice_arrival $target [join [lmap {name value} $natural {format "%s %.1f" $name $value}] ", "]]
set target [expr {max($target, [tcl::mathfunc::max {*}[dict values $natural]])}]

set delay_count 0
dict for {name group} $groups {
  lassign $group kind head sinks
  set goal [expr {$kind eq "-load_pins" ? $free_mean - $clock_gate_advance : $target}]
  set probe [sample $sinks 50]
  set mean [dict get $natural $name]
  set step $clock_delay_step
  set added 0
  set gated [expr {$kind eq "-load_pins"}]
  while {$goal - $mean > ($gated ? 0 : $step / 2) && $added < $clock_delay_limit} {
    set buffer_name clock_delay_$delay_count
    set place [expr {$kind eq "-net" ? [get_nets $head] : [get_pins $head]}]
    insert_buffer -buffer_cell $clock_delay_buffer $kind $place -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr delay_count
    incr added
    estimate_parasitics -placement
    set now [mean_arrival $probe SS]
    set step [expr {max($now - $mean, 1.0)}]
    set mean $now
  }

  # A delay buffer moves a group by about 12 ps. A gated group stops at or
  # past its goal, and the gate's own size then brings it nearest the goal,
  # since a gated group that arrives late costs hold cells on every input
  # port path into it.
  if {$gated} {
    set gate [$block findInst $name]
    set best [list [expr {abs($mean - $goal)}] [[$gate getMaster] getName] $mean]
    foreach size $clock_gate_sizes {
      $gate swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set now [mean_arrival $probe SS]
      if {abs($now - $goal) < [lindex $best 0]} {
        set best [list [expr {abs($now - $goal)}] $size $now]
      }
    }
    $gate swapMaster [$db findMaster [lindex $best 1]]
    estimate_parasitics -placement
    set mean [lindex $best 2]
    puts [format "clock balance: %s sized to %s" $name [lindex $best 1]]
  }
  if {$name eq "registers"} {
    set free_mean $mean
  }
  puts [format "clock balance: %s, %d delay buffers, mean %.1f ps against %.1f ps" $name $added $mean $goal]
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_delay_* [$inst getName]] || [string match clock_t* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
report_corners $repair_corners
source $::env(FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement

# HOLD BRANCHES
# An element input feeds the entries of u_input, which need some 40 ps of
# hold padding at FF, and the setup-critical port paths into u_dispatch and
# the ready and flush logic. The loads with setup slack to spare move to a
# buffer of their own, so that hold repair pads that branch, and the port
# buffers are held at their size through every hold repair.
set branches 0
foreach name [ports_matching $hold_guard_ports] {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set port_loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $port_loads] != 1} {
    continue
  }
  set buffer [[lindex $port_loads 0] getInst]
  set slow {}
  set fast 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [iterm_name $iterm]]
    if {[get_property $pin slack_max] > $hold_branch_slack} {
      lappend slow $pin
    } else {
      incr fast
    }
  }
  if {[llength $slow] && $fast} {
    insert_buffer -buffer_cell $port_buffer -load_pins $slow -buffer_name input_branch$branches \
      -net_name input_branch${branches}_net
    incr branches
  }
}
puts "hold branches: $branches element inputs split"
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin

# HOLD REPAIR
repair_hold $hold_margin $shift_hold_margin $shift_hold_pins $hold_cells

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
report_corners $repair_corners
save_stage 8_cts
