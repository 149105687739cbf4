# METAL-ONLY EDITS
# An edit takes spare cells only: it moves pins of spares and of existing
# cells between nets, and adds nets. Every instance, net and pin that it
# touches is recorded, so that the routing session knows which nets to
# route again.
set eco_block [ord::get_db_block]
set eco_used {}
set eco_nets {}
set eco_ripped {}
set eco_log {}

proc eco_fail {message} {
  fail "metal-only edit: $message"
}

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The group nearest to an instance; with a clock, only groups whose
# flip-flop is clocked from it, and never the groups in exclude
proc eco_group_near {inst {clock ""} {exclude {}}} {
  lassign [eco_center $inst] x y
  set best ""
  set best_distance -1
  foreach spare [$::eco_block getInsts] {
    if {![regexp {^spare_(\d+)_tie$} [$spare getName] -> group] || $group in $exclude} {
      continue
    }
    if {$clock ne ""} {
      set flop [$::eco_block findInst spare_${group}_flop]
      if {$flop eq "NULL" || ![string match *$clock* [[[$flop findITerm CLK] getNet] getName]]} {
        continue
      }
    }
    lassign [eco_center $spare] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  puts [format "metal-only edit: group %s is %.1f um from %s" $best [um $best_distance] [$inst getName]]
  return $best
}

# A spare of the given master from a group; each is taken once
proc eco_spare {group master} {
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {[string match spare_${group}_* $name] && [[$inst getMaster] getName] eq $master && $name ni $::eco_used} {
      lappend ::eco_used $name
      return $inst
    }
  }
  eco_fail "group $group has no free $master"
}

proc eco_touch {net} {
  if {$net ne "NULL" && [$net getName] ni $::eco_nets} {
    lappend ::eco_nets [$net getName]
  }
}

# Moves a pin onto a net, which is made if it does not exist
proc eco_connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "[$inst getName] has no pin $pin"
  }
  set net [$::eco_block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::eco_block $net_name]
  }
  # Spares, their tie nets and some existing nets are don't-touch, which
  # the database enforces on connections, so each is released for the
  # move only.
  set old [$iterm getNet]
  eco_touch $old
  if {$old ne "NULL" && [$old getName] ni $::eco_ripped} {
    lappend ::eco_ripped [$old getName]
  }
  set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend held $old [$old isDoNotTouch]
  }
  foreach {object kept} $held {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object kept} $held {
    $object setDoNotTouch $kept
  }
  eco_touch $net
  lappend ::eco_log [format "%s/%s: %s -> %s" [$inst getName] $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] $net_name]
}

proc eco_report {} {
  puts "metal-only edit: spares used [llength $::eco_used]: [lsort $::eco_used]"
  puts "metal-only edit: nets changed [llength $::eco_nets]: [lsort $::eco_nets]"
  puts "metal-only edit: nets that lose a pin [llength $::eco_ripped]: [lsort $::eco_ripped]"
  foreach line $::eco_log {
    puts "metal-only edit: $line"
  }
}
