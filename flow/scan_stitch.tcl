source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
open_stage 5_gplace

set db [ord::get_db]
set block [ord::get_db_block]

source $::env(FLOW_DIR)/scan_lib.tcl

# Place in the frame of the scan port edge: the edge faces north, so that
# stripes run away from it and each chain starts and ends beside it.
proc scan_place {object} {
  lassign [center $object] x y
  if {$::scan_port_edge eq "left"} {
    return [list $y [expr {-$x}]]
  }
  return [list $x $y]
}

# Clock root of a register and whether its clock arrives inverted: walk
# back through buffers, inverters and clock gates to the port that feeds them.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
      if {[string match *INV* [[$cell getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    set net [$next getNet]
  }
  return {}
}

# Serpentine order of a stripe's points {x y item}: south along its west
# half in bands, then north along its east half, so that a chain starts and
# ends at the ingress edge.
proc serpentine {points band start_north} {
  set xs [lsort -integer [lmap p $points {lindex $p 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach point $points {
    if {[lindex $point 0] < $middle} {
      lappend west $point
    } else {
      lappend east $point
    }
  }
  set order {}
  foreach half [list $west $east] going_south [list $start_north [expr {!$start_north}]] {
    set keyed {}
    foreach point $half {
      lassign $point x y item
      set row [expr {$y / $band}]
      if {$going_south} {
        set row [expr {-$row}]
      }
      set x_key [expr {($row % 2) ? -$x : $x}]
      lappend keyed [list $row $x_key $item]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# SCAN FLOPS BY CLOCK
set by_clock {}
set falling_edge {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {$root eq ""} {
    fail "scan flop [$inst getName] has no clock port"
  }
  lassign $root port inverted
  if {$inverted != [string match SDFL* [[$inst getMaster] getName]]} {
    lappend falling_edge $inst
  }
  dict lappend by_clock $port $inst
}

# SYNCHRONIZER PAIRS
# A first stage is followed in its chain by its own second stage, found
# through the inverters and buffers between them, so that no chain ends on
# a first stage and its output reaches no other register.
proc second_stage_of {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return NULL
    }
    set load [lindex $loads 0]
    set cell [$load getInst]
    if {[string match SDF* [[$cell getMaster] getName]]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $cell : "NULL"}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      return NULL
    }
    set net [[$cell findITerm Y] getNet]
  }
  return NULL
}
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match $sync_first_stage_pattern [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set follower [second_stage_of $inst]
  if {$follower eq "NULL"} {
    fail "synchronizer first stage [$inst getName] does not drive exactly one register"
  }
  dict set second_stage [$inst getName] $follower
}
puts "synchronizers: [dict size $second_stage] first stages, each followed by its second stage"

# CHAINS
set stitched 0
set total_crossings 0
set chain_report [open [stage_path 6_stitch.chains] w]
set band [dbu 5.4]
foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 2}]] {
  set chains [lsearch -all -inline -index 2 $scan_chains $clock]
  if {![dict exists $by_clock $clock]} {
    fail "no scan flop on clock $clock"
  }
  set flops [dict get $by_clock $clock]
  set followers [lmap name [dict keys $second_stage] {[dict get $second_stage $name] getName}]
  set flops [lmap flop $flops {expr {[$flop getName] in $followers ? [continue] : $flop}}]

  # CLOCK GROUPS
  # All flops of one clock gate form a run, so that a chain changes clock
  # branch only between runs. Stripes in x, one a chain, take whole groups
  # by the group's centre where the balance allows, and ungated flops by
  # their own place.
  set group_of {}
  set members {}
  foreach flop $flops {
    set group [clock_group $flop]
    dict set group_of $flop $group
    dict lappend members $group $flop
  }
  set group_x {}
  dict for {group list} $members {
    dict set group_x $group [expr {[tcl::mathop::+ {*}[lmap f $list {lindex [scan_place $f] 0}]] / [llength $list]}]
  }
  set keyed {}
  foreach flop $flops {
    set group [dict get $group_of $flop]
    set x [lindex [scan_place $flop] 0]
    lappend keyed [list [expr {$group eq "port" ? $x : [dict get $group_x $group]}] $group $x $flop]
  }
  set sorted [lmap entry [lsort -integer -index 0 [lsort -integer -index 2 [lsort -index 1 $keyed]]] {lindex $entry 3}]
  set chains [lsort -real -command {apply {{a b} {
    set pa [[ord::get_db_block] findBTerm [lindex $a 0]]
    set pb [[ord::get_db_block] findBTerm [lindex $b 0]]
    expr {[lindex [scan_place $pa] 0] - [lindex [scan_place $pb] 0]}
  }}} $chains]
  set count [llength $chains]
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lassign [lindex $chains $i] in_port out_port

    # runs in serpentine order of their centres, each walked from where the last one ended
    set runs {}
    foreach flop [lrange $sorted $first $last] {
      dict lappend runs [dict get $group_of $flop] $flop
    }
    set centres {}
    dict for {group list} $runs {
      set x [expr {[tcl::mathop::+ {*}[lmap f $list {lindex [scan_place $f] 0}]] / [llength $list]}]
      set y [expr {[tcl::mathop::+ {*}[lmap f $list {lindex [scan_place $f] 1}]] / [llength $list]}]
      lappend centres [list [expr {round($x)}] [expr {round($y)}] $group]
    }
    set here [center [$block findBTerm $in_port]]
    set order {}
    # A run that fills much of the stripe follows the stripe's serpentine,
    # so that the chain still ends beside the scan ports; a smaller one is
    # walked from where the last run ended.
    foreach group [serpentine $centres $band 1] {
      set list [dict get $runs $group]
      if {[llength $list] > $total / $count / 4} {
        set walk [serpentine [lmap f $list {list {*}[scan_place $f] $f}] $band 1]
        lassign [center [lindex $walk 0]] x0 y0
        lassign [center [lindex $walk end]] x1 y1
        lassign $here x y
        if {abs($x1 - $x) + abs($y1 - $y) < abs($x0 - $x) + abs($y0 - $y)} {
          set walk [lreverse $walk]
        }
      } else {
        set walk [walk_from $list $here]
      }
      lappend order {*}$walk
      set here [center [lindex $walk end]]
    }

    # negative-edge flops shift first, so that no bit is lost at the edge change
    set falling [lmap f $order {expr {$f in $falling_edge ? $f : [continue]}}]
    set rising [lmap f $order {expr {$f in $falling_edge ? [continue] : $f}}]
    set order {}
    foreach flop [concat $falling $rising] {
      lappend order $flop
      if {[dict exists $second_stage [$flop getName]]} {
        lappend order [dict get $second_stage [$flop getName]]
      }
    }

    set in_bterm [$block findBTerm $in_port]
    set out_bterm [$block findBTerm $out_port]
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $in_port]
      $in_bterm connect $net
    }
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }

    # the scan output was tied low until now
    set old [$out_bterm getNet]
    if {$old ne "NULL"} {
      $out_bterm disconnect
      set driver [driver_of $old]
      set loads [llength [lmap it [$old getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]]
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    $out_bterm connect $net

    set tail [lindex $order end]
    if {[string match $sync_first_stage_pattern [$tail getName]]} {
      fail "chain $in_port ends on synchronizer first stage [$tail getName]"
    }
    set length [llength $order]
    set wire 0
    set previous [center [lindex $order 0]]
    foreach flop [lrange $order 1 end] {
      set here [center $flop]
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      set previous $here
    }
    puts [format "chain %s -> %s on %s: %d flops, %.0f um, %s" $in_port $out_port $clock $length [um $wire] \
      [expr {$length % 2 ? "inverting" : "non-inverting"}]]

    # CROSSINGS
    # A hop between runs crosses from one clock branch to another. Each is
    # timed in the shift mode like any scan hop, and hold repair pads it to
    # the scan margin with delay cells. The branches differ by tens of ps
    # against a 10 ns shift period, so no crossing calls for a lockup latch.
    set crossings {gated 0 into_gated 0 out_of_gated 0}
    set previous [clock_group [lindex $order 0]]
    set runs_in_chain 1
    foreach flop [lrange $order 1 end] {
      set group [clock_group $flop]
      if {$group ne $previous} {
        incr runs_in_chain
        set kind [expr {$previous eq "port" ? "into_gated" : ($group eq "port" ? "out_of_gated" : "gated")}]
        dict incr crossings $kind
      }
      set previous $group
    }
    puts [format "crossings %s: %d runs, %d between gates, %d from ungated into gated, %d from gated into ungated" \
      $in_port $runs_in_chain [dict get $crossings gated] [dict get $crossings into_gated] [dict get $crossings out_of_gated]]
    incr total_crossings [expr {$runs_in_chain - 1}]
    puts $chain_report "chain $in_port $out_port $clock $length"
    foreach flop $order {
      puts $chain_report "  [$flop getName]"
    }
    incr stitched $length
  }
}
close $chain_report
puts "crossings: $total_crossings between clock branches in all chains"
set all_flops 0
dict for {clock flops} $by_clock {
  incr all_flops [llength $flops]
}
if {$stitched != $all_flops} {
  fail "$stitched of $all_flops scan flops are on a chain"
}

# SCAN ENABLE TREE
# Bisection by location into as few groups of at most scan_enable_fanout
# loads as the count allows, one buffer at the centre of each group, level
# by level up to the port.
proc split_groups {loads fanout} {
  set count [expr {([llength $loads] + $fanout - 1) / $fanout}]
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap l $loads {lindex [lindex $l 1] 0}]
  set ys [lmap l $loads {lindex [lindex $l 1] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [lindex $a 1] $axis] - [lindex [lindex $b 1] $axis]}
  }} $axis] $loads]
  set first_count [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first_count / $count}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
    [split_groups [lrange $sorted $cut end] $fanout]]
}

set enable_net [[$block findBTerm $scan_enable_port] getNet]
$enable_net setDoNotTouch 0
set buffer_master [$db findMaster $scan_enable_buffer]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list $iterm [center [$iterm getInst]]]
  }
}
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  set next {}
  set index 0
  foreach group [split_groups $loads $scan_enable_fanout] {
    set name scan_enable_l${level}_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set x [expr {round([tcl::mathop::+ {*}[lmap l $group {lindex [lindex $l 1] 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap l $group {lindex [lindex $l 1] 1}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    [$buffer findITerm A] connect $enable_net
    lappend next [list [$buffer findITerm A] [list $x $y]]
    incr index
    incr buffers
  }
  set loads $next
  incr level
}
puts "scan enable tree: $buffers buffers in $level levels, [llength $loads] loads on the port"

global_connect
save_stage 6_stitch
