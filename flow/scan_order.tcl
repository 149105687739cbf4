source $::env(FLOW_DIR)/scan_lib.tcl

# SCAN ORDER BY CLOCK LEAF
# Inside each run of one clock gate the flops are put in order of the
# built tree's leaves, the latest leaf first, and walked by location within
# a leaf. A hop inside a run then stays on one leaf or goes to a leaf that
# is clocked earlier, and keeps its hold slack without a delay cell. Every
# chain keeps its flops, its runs and their order, and its first and last
# flop, and a synchronizer's two stages stay together in place. With
# scan_order_by_leaf off, the stitch's order is written out unchanged.
proc leaf_arrival {pin} {
  with_output_to_variable text {report_arrival -scene SS -digits 3 [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    fail "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

set block [ord::get_db_block]
set source [open [stage_path 6_stitch.chains]]
set chains {}
foreach line [split [read $source] \n] {
  if {[regexp {^chain (\S+) (\S+) (\S+) (\d+)$} $line -> in_port out_port clock length]} {
    lappend chains [list $in_port $out_port $clock $length {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set chain [lindex $chains end]
    lset chain 4 [concat [lindex $chain 4] [list $name]]
    lset chains end $chain
  } elseif {$line ne ""} {
    fail "chain file line not understood: $line"
  }
}
close $source

set leaf_time {}
set report [open [stage_path 8_cts.chains] w]
set moved 0
foreach chain $chains {
  lassign $chain in_port out_port clock length names
  if {[llength $names] != $length} {
    fail "chain $in_port lists [llength $names] flops, not $length"
  }
  set flops {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "scan flop $name of chain $in_port is gone"
    }
    lappend flops $inst
  }

  # runs of one clock branch, as stitched
  set runs {}
  set previous ""
  foreach flop $flops {
    set group [clock_group $flop]
    if {$group ne $previous} {
      lappend runs {}
    }
    lset runs end [concat [lindex $runs end] [list $flop]]
    set previous $group
  }

  set order {}
  set here [center [lindex $flops 0]]
  foreach run $runs {
    set head {}
    set tail {}
    if {[lindex $run 0] eq [lindex $flops 0]} {
      set head [lindex $run 0]
      set run [lrange $run 1 end]
    }
    if {[llength $run] && [lindex $run end] eq [lindex $flops end]} {
      set tail [lindex $run end]
      set run [lrange $run 0 end-1]
    }
    # a synchronizer's two stages, and a flop whose scan input hangs
    # behind a buffer, stay where they are and split the run
    set pieces {}
    set free {}
    set after_first 0
    foreach flop $run {
      set driver [driver_of [[$flop findITerm SI] getNet]]
      set locked [expr {$after_first || [string match $sync_first_stage_pattern [$flop getName]]
        || $driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]}]
      set after_first [string match $sync_first_stage_pattern [$flop getName]]
      if {$locked} {
        lappend pieces [list free $free] [list locked [list $flop]]
        set free {}
      } else {
        lappend free $flop
      }
    }
    lappend pieces [list free $free]
    if {[llength $head]} {
      set here [center $head]
    }
    set ordered {}
    foreach piece $pieces {
      lassign $piece kind members
      if {$kind eq "locked" || [llength $members] < 2 || !$scan_order_by_leaf} {
        lappend ordered {*}$members
        if {[llength $members]} {
          set here [center [lindex $members end]]
        }
        continue
      }
      set leaves {}
      foreach flop $members {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
      }
      set timed {}
      dict for {leaf list} $leaves {
        if {![dict exists $leaf_time $leaf]} {
          dict set leaf_time $leaf [leaf_arrival "[[lindex $list 0] getName]/CLK"]
        }
        lappend timed [list [dict get $leaf_time $leaf] $leaf]
      }
      foreach entry [lsort -real -decreasing -index 0 $timed] {
        set walk [walk_from [dict get $leaves [lindex $entry 1]] $here]
        lappend ordered {*}$walk
        set here [center [lindex $walk end]]
      }
    }
    foreach flop [concat $head $ordered $tail] {
      lappend order $flop
    }
    set here [center [lindex $order end]]
  }
  if {[llength $order] != $length} {
    fail "chain $in_port came out with [llength $order] flops, not $length"
  }

  # SI of each flop onto the QN net of the one before it, where that
  # changed: an unchanged hop keeps its wiring, buffers included
  set stitched_before {}
  for {set i 1} {$i < $length} {incr i} {
    dict set stitched_before [lindex $flops $i] [lindex $flops [expr {$i - 1}]]
  }
  for {set i 1} {$i < $length} {incr i} {
    set flop [lindex $order $i]
    set previous [lindex $order [expr {$i - 1}]]
    if {[dict get $stitched_before $flop] eq $previous} {
      continue
    }
    set before [[$previous findITerm QN] getNet]
    set input [$flop findITerm SI]
    if {[$input getNet] ne $before} {
      $input disconnect
      $input connect $before
      incr moved
    }
  }
  puts $report "chain $in_port $out_port $clock $length"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report
puts "scan order: [llength $chains] chains, $moved scan inputs moved, [dict size $leaf_time] clock leaves"
