source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Any error below is a failed check, never a pass.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $name 0 "check could not run: $message"
  }
}

set database $::env(CHECK_DB)
if {![file readable $database]} {
  verdict database 0 "$database is missing"
  puts "$passed passed, $failed failed"
  exit 1
}
read_physical
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros [macros_of $macro_master]

# keep-out of a macro in die coordinates: its outline grown by its halo
proc keepout {inst} {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    return {}
  }
  return [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# UTILIZATION
check utilization {
  set std_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
      set std_area [expr {$std_area + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  # a placed database is held to the band once the growth that the clock
  # tree and hold buffers bring is added, the same share that sized the core
  set utilization [expr {100.0 * ($std_area + $macro_area) / $core_area}]
  set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
  set growth [expr {$routed ? 1.0 : $tree_hold_growth}]
  set planned [expr {100.0 * ($std_area * $growth + $macro_area) / $core_area}]
  lassign $util_band low high
  verdict utilization [expr {$planned >= $low && $planned <= $high}] \
    [format "%.2f%% placed, %.2f%% with the tree and hold buffers, band %.1f to %.1f%%" $utilization $planned $low $high]
}

# KEEP-OUTS
check keepouts {
  set missing {}
  foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend missing [$inst getName]
      continue
    }
    set side [expr {min([$halo xMin], [$halo xMax])}]
    if {[um [$halo yMax]] < $macro_halo_top - 0.001 || [um $side] < $macro_channel_min} {
      lappend missing [$inst getName]
    }
  }
  verdict keepouts_present [expr {[llength $macros] == 9 && $missing eq ""}] \
    "[llength $macros] macros, without a full halo: [expr {$missing eq "" ? "none" : $missing}]"

  set intruders {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach inst $macros {
      if {[overlaps $row_box [keepout $inst]]} {
        lappend intruders "[$row getName]@[$inst getName]"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach macro $macros {
      if {[overlaps $cell_box [keepout $macro]]} {
        lappend intruders "[$inst getName]@[$macro getName]"
      }
    }
  }
  verdict keepouts_clear [expr {$intruders eq ""}] \
    "rows or cells inside a keep-out: [expr {$intruders eq "" ? "none" : [lrange $intruders 0 9]}]"
}

# PIN SIDES
proc pin_box {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc on_edge {bterm edge} {
  set die [[ord::get_db_block] getDieArea]
  lassign [pin_box $bterm] x0 y0 x1 y1
  switch $edge {
    top { return [expr {$y1 == [$die yMax]}] }
    bottom { return [expr {$y0 == [$die yMin]}] }
    left { return [expr {$x0 == [$die xMin]}] }
    right { return [expr {$x1 == [$die xMax]}] }
  }
  return 0
}
check pin_sides {
  foreach group [list [list ingress $ingress_ports $ingress_edge] [list write $write_ports $write_edge]] {
    lassign $group label patterns edge
    set names [ports_matching $patterns]
    set wrong {}
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {[llength [$bterm getBPins]] == 0 || ![on_edge $bterm $edge]} {
        lappend wrong $name
      }
    }
    verdict pins_$label [expr {[llength $names] > 0 && $wrong eq ""}] \
      "[llength $names] pins on the $edge edge, elsewhere: [expr {$wrong eq "" ? "none" : [lrange $wrong 0 9]}]"
  }
  lassign [pin_box [$block findBTerm $clock_port]] x0 y0 x1 y1
  set offset [expr {abs([um [expr {($x0 + $x1) / 2}]] - [um [expr {([$die xMin] + [$die xMax]) / 2}]])}]
  verdict pin_clock [expr {$offset <= 1.0}] [format "%s is %.3f um from the middle of the %s edge" $clock_port $offset $ingress_edge]
}

# MACRO ORIENTATION
# R0 has its pins on the west edge and MY on the east edge. Every pin edge
# faces a channel, and every R0 macro faces an MY macro across its channel.
check macro_orientation {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  set faults {}
  set pairs 0
  set single 0
  set bottom [[lindex $row 0] getBBox]
  for {set i 0} {$i < [llength $row]} {incr i} {
    set inst [lindex $row $i]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[$box yMin] != [$bottom yMin] || [um [expr {[$box yMin] - [$core yMin]}]] > 0.1} {
      lappend faults "[$inst getName] is off the macro row"
    }
    if {$orient eq "MY"} {
      set next [lindex $row [expr {$i + 1}]]
      set east [expr {$next eq "" ? [$core xMax] : [[$next getBBox] xMin]}]
      set channel [um [expr {$east - [$box xMax]}]]
      if {$channel < $macro_channel_min} {
        lappend faults [format "%s faces %.2f um" [$inst getName] $channel]
      }
      if {$next ne "" && [$next getOrient] eq "R0"} {
        incr pairs
      } else {
        incr single
      }
    } elseif {$orient eq "R0"} {
      set previous [lindex $row [expr {$i - 1}]]
      if {$i == 0 || [$previous getOrient] ne "MY"} {
        lappend faults "[$inst getName] faces no MY macro"
      }
    } else {
      lappend faults "[$inst getName] is $orient"
    }
  }
  set expected_pairs [llength [lsearch -all -not -exact $macro_pairs mask]]
  verdict macro_orientation [expr {$faults eq "" && $pairs == $expected_pairs && $single == 1}] \
    "$pairs R0/MY pairs and $single single macro, faults: [expr {$faults eq "" ? "none" : $faults}]"
}

# SCAN CHAINS
proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
# next scan input along a net, through buffers and inverters that repair may
# add, clock inverters among them
proc next_scan_pin {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::scan_out_ports} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[next_scan_pin [$output getNet]]
      }
    }
  }
  return $found
}
check scan_chains {
  set scan_out_ports [lmap chain $scan_chains {lindex $chain 1}]
  set on_chain [dict create]
  set faults {}
  foreach chain $scan_chains {
    lassign $chain in_port out_port clock
    set net [[$block findBTerm $in_port] getNet]
    set length 0
    set tail {}
    while {1} {
      if {$net eq "NULL"} {
        lappend faults "$in_port breaks after $length flops"
        break
      }
      set next [next_scan_pin $net]
      if {[llength $next] != 1} {
        lappend faults "$in_port forks or stops after $length flops ([llength $next] scan loads)"
        break
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        if {$item ne $out_port} {
          lappend faults "$in_port ends at $item"
        }
        break
      }
      if {[dict exists $on_chain [$item getName]]} {
        lappend faults "[$item getName] is on two chains or in a loop"
        break
      }
      dict set on_chain [$item getName] $in_port
      set tail $item
      incr length
      set net [[$item findITerm QN] getNet]
    }
    if {$tail ne "" && [string match $sync_first_stage_pattern [$tail getName]]} {
      lappend faults "$in_port ends on synchronizer first stage [$tail getName]"
    }
    puts "  chain $in_port -> $out_port: $length flops"
  }
  set scan_flops 0
  set off_chain {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match SDF* $cell]} {
      incr scan_flops
      if {![dict exists $on_chain [$inst getName]]} {
        lappend off_chain [$inst getName]
      }
    } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![string match ICG* $cell]} {
      lappend off_chain "[$inst getName] (no scan cell)"
    }
  }
  verdict scan_chain_count [expr {[llength $scan_chains] == $scan_chain_count}] \
    "[llength $scan_chains] chains set, $scan_chain_count planned"
  verdict scan_chains [expr {$faults eq "" && $off_chain eq "" && $scan_flops > 0}] \
    "[dict size $on_chain] of $scan_flops scan flops on a chain, faults: [expr {$faults eq "" ? "none" : $faults}], off chain: [expr {$off_chain eq "" ? "none" : [lrange $off_chain 0 9]}]"

  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set port_loads [llength [loads_of $enable_net]]
  verdict scan_enable_tree [expr {$port_loads > 0 && $port_loads <= $scan_enable_fanout}] \
    "$scan_enable_port drives $port_loads loads, at most $scan_enable_fanout"
}

# ROUTING LAYERS
# The flow's layer settings of each level must match the specification's
# top routing layer, and no pin of this level may lie above it. With
# LIMITS_GRADE set (1200), the limits are that grade's own
# (ssc_slice_1200.limits.toml).
check routing_layers {
  set grade [expr {[info exists ::env(LIMITS_GRADE)] ? "_$::env(LIMITS_GRADE)" : ""}]
  foreach level {ssc_slice ssc_top} {
    set limits_file $::env(PROJECT_DIR)/signoff/$level$grade.limits.toml
    set source [open $limits_file]
    set text [read $source]
    close $source
    if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(M\d)"} $text -> limit]} {
      error "no routing top_layer in $limits_file"
    }
    set setting [apply {{file} {
      source $file
      return $max_routing_layer
    }} $::env(FLOW_DIR)/settings/$level.tcl]
    verdict routing_layer_$level [expr {$setting eq $limit}] "flow routes $level up to $setting, the limit is $limit"
  }
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set high {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  verdict pin_layers [expr {$high eq ""}] "signal pins above $max_routing_layer: [expr {$high eq "" ? "none" : [lrange $high 0 9]}]"
}

puts "floorplan check of $database"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
