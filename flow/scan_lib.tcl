proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock gate that drives a register's clock pin, through buffers and
# inverters, or the port for an ungated register
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return port
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set next [$cell findITerm A]
    if {$next eq "NULL"} {
      return port
    }
    set net [$next getNet]
  }
  return port
}

# Nearest neighbour walk through one group's flops from a given point
proc walk_from {flops from} {
  set left {}
  foreach flop $flops {
    lappend left [list {*}[center $flop] $flop]
  }
  set order {}
  lassign $from x y
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach point $left {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y flop
    lappend order $flop
    set left [lreplace $left $best $best]
  }
  return $order
}
