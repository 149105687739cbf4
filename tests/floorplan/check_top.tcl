source flow/platform.tcl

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

proc listed {items} {
  if {![llength $items]} {
    return none
  }
  set text [join [lrange $items 0 9] ", "]
  if {[llength $items] > 10} {
    append text " and [expr {[llength $items] - 10}] more"
  }
  return $text
}

# DATABASE
# The routed top's database, or its DEF
set database $::env(CHECK_DB)
set slice_lef $::env(SLICE_LEF)
foreach file [list $database $slice_lef] {
  if {![file readable $file]} {
    puts "FAIL inputs: $file is missing"
    puts "0 passed, 1 failed"
    exit 1
  }
}
set block_lefs [list $slice_lef]
read_physical
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set die [$block getDieArea]
set channel_max $::env(CHANNEL_MAX_UM)

# DIE SIZE
# The specification's floorplan table gives the die.
check die_size {
  set source [open $::env(SPECIFICATION)]
  set text [read $source]
  close $source
  if {![regexp -line {^die\s+([\d.]+) x ([\d.]+) um\s*$} $text -> width height]} {
    error "no die size in $::env(SPECIFICATION)"
  }
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  verdict die_size [expr {abs($die_width - $width) < 0.0005 && abs($die_height - $height) < 0.0005 && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "die %.3f x %.3f um, specified %.3f x %.3f um" $die_width $die_height $width $height]
  puts [format "FIGURE top_die_width_um %.3f" $die_width]
  puts [format "FIGURE top_die_height_um %.3f" $die_height]
}

# SLICES
# Channel c stands in row c[2] (0 south, 1 north) and column c[1:0] from
# the west, south slices R0 and north slices MX.
check slices_placed {
  set faults {}
  array unset slice
  for {set channel 0} {$channel < 8} {incr channel} {
    set inst [$block findInst u_slice$channel]
    if {$inst eq "NULL"} {
      lappend faults "u_slice$channel missing"
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne "ssc_slice"} {
      lappend faults "u_slice$channel is [[$inst getMaster] getName]"
    } elseif {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "u_slice$channel is [$inst getPlacementStatus]"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "u_slice$channel leaves the die"
    } else {
      set slice($channel) $inst
    }
  }
  set others [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "ssc_slice" && ![regexp {^u_slice[0-7]$} [$inst getName]] ? [$inst getName] : [continue]}
  }]
  if {[llength $others]} {
    lappend faults "other slice instances [listed $others]"
  }
  verdict slices_placed [expr {![llength $faults]}] \
    "[array size slice] of 8 slices placed, faults: [listed $faults]"
}

check slice_grid {
  if {[array size slice] != 8} {
    error "not every slice is placed"
  }
  set faults {}
  for {set channel 0} {$channel < 8} {incr channel} {
    set row [expr {$channel >> 2}]
    set column [expr {$channel & 3}]
    set box [$slice($channel) getBBox]
    set south [$slice([expr {$channel & 3}]) getBBox]
    set first [$slice([expr {$channel & 4}]) getBBox]
    set expected [expr {$row ? "MX" : "R0"}]
    if {[$slice($channel) getOrient] ne $expected} {
      lappend faults "u_slice$channel is [$slice($channel) getOrient], not $expected"
    }
    if {[$box yMin] != [$first yMin]} {
      lappend faults "u_slice$channel is off the row of u_slice[expr {$channel & 4}]"
    }
    if {$row && [$box yMin] < [$south yMax]} {
      lappend faults "u_slice$channel is not north of u_slice$column"
    }
    if {$row && [$box xMin] != [$south xMin]} {
      lappend faults "u_slice$channel is off the column of u_slice$column"
    }
  }
  verdict slice_grid [expr {![llength $faults]}] "rows, columns and orientation, faults: [listed $faults]"
}

# CHANNELS
# Width between neighbouring slices of a row
check channels {
  if {[array size slice] != 8} {
    error "not every slice is placed"
  }
  set widths {}
  set faults {}
  foreach channel {0 1 2 4 5 6} {
    set west [$slice($channel) getBBox]
    set east [$slice([expr {$channel + 1}]) getBBox]
    set width [um [expr {[$east xMin] - [$west xMax]}]]
    lappend widths $width
    if {$width <= 0 || $width > $channel_max} {
      lappend faults [format "u_slice%d to u_slice%d %.3f um" $channel [expr {$channel + 1}] $width]
    }
  }
  set widths [lsort -real $widths]
  verdict channels [expr {![llength $faults]}] \
    [format "6 channels of %.3f to %.3f um, at most %g um, faults: %s" [lindex $widths 0] [lindex $widths end] \
      $channel_max [listed $faults]]
  puts [format "FIGURE top_channel_max_um %.3f" [lindex $widths end]]
}

# PIN SIDES
# Width of every port in the Interface note, by edge
set west_ports {
  elem_valid 1 elem_ready 1 elem_last 1 elem_lane_valid 8 elem_data 512 elem_be 64 elem_addr 320
  elem_index 64 elem_flush_req 1 elem_flush_done 1
  apb_psel 1 apb_penable 1 apb_pwrite 1 apb_paddr 12 apb_pwdata 32 apb_prdata 32 apb_pready 1
  apb_pslverr 1 apb_irq 1
  clk 1 pclk 1 rst_n 1 presetn 1 scan_en 1 scan_in 36 scan_out 36
}
set l2_ports {l2_valid 1 l2_ready 1 l2_addr 35 l2_data 256 l2_mask 32 l2_last 1}

proc port_bits {name width} {
  if {$width == 1} {
    return [list [list $name 0]]
  }
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits [list "$name\[$bit\]" $bit]
  }
  return $bits
}

proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  return $edges
}

proc bterm_placed {bterm} {
  return [expr {$bterm ne "NULL" && [llength [$bterm getBPins]] > 0}]
}

check pins_west {
  set count 0
  set wrong {}
  set centers {}
  foreach {name width} $west_ports {
    foreach bit [port_bits $name $width] {
      set bterm [$block findBTerm [lindex $bit 0]]
      if {![bterm_placed $bterm] || [edge_of $bterm] ne "west"} {
        lappend wrong [lindex $bit 0]
        continue
      }
      incr count
      set box [$bterm getBBox]
      lappend centers [list [lindex $bit 0] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  verdict pins_west [expr {![llength $wrong]}] "$count pins on the west edge, missing or elsewhere: [listed $wrong]"

  set clock [lsearch -inline -index 0 -exact $centers clk]
  if {$clock eq ""} {
    error "no clk pin on the west edge"
  }
  set south {}
  foreach center [lsort -integer -index 1 $centers] {
    if {[lindex $center 1] >= [lindex $clock 1]} {
      break
    }
    lappend south [format "%s at %.3f um" [lindex $center 0] [um [lindex $center 1]]]
  }
  verdict pin_clock [expr {![llength $south]}] \
    [format "clk at %.3f um, %d west pins south of it: %s" [um [lindex $clock 1]] [llength $south] [listed $south]]
}

check pins_l2 {
  set count 0
  set wrong {}
  foreach {name width} $l2_ports {
    foreach bit [port_bits $name [expr {8 * $width}]] {
      lassign $bit pin index
      set channel [expr {$index / $width}]
      set expected [expr {$channel < 4 ? "south" : "north"}]
      set bterm [$block findBTerm $pin]
      if {![bterm_placed $bterm] || [edge_of $bterm] ne $expected} {
        lappend wrong $pin
        continue
      }
      incr count
    }
  }
  verdict pins_l2 [expr {![llength $wrong]}] \
    "$count pins, channels 0 to 3 south and 4 to 7 north, missing or elsewhere: [listed $wrong]"
}

check pins_all {
  set known [dict create]
  foreach {name width} $west_ports {
    foreach bit [port_bits $name $width] { dict set known [lindex $bit 0] 1 }
  }
  foreach {name width} $l2_ports {
    foreach bit [port_bits $name [expr {8 * $width}]] { dict set known [lindex $bit 0] 1 }
  }
  set extra [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $known [$bterm getName]] ? [$bterm getName] : [continue]}
  }]
  verdict pins_all [expr {![llength $extra]}] "signal ports outside the Interface note: [listed $extra]"
}

# ROUTING LAYERS
# Signal wires and pins stay at or below the top layer of the sign-off
# limits.
check routing_layers {
  set source [open $::env(LIMITS)]
  set text [read $source]
  close $source
  if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(M\d)"} $text -> top_layer]} {
    error "no routing top_layer in $::env(LIMITS)"
  }
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  set high {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      set layers {}
      $decoder begin $wire
      while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$operation in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                             $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
          lappend layers [$decoder getLayer]
        } elseif {$operation == $odb::dbWireDecoder_TECH_VIA} {
          lappend layers [[$decoder getTechVia] getTopLayer]
        } elseif {$operation == $odb::dbWireDecoder_VIA} {
          lappend layers [[$decoder getVia] getTopLayer]
        }
      }
      foreach layer [lsort -unique $layers] {
        if {[$layer getRoutingLevel] > $top_level} {
          lappend high "[$net getName] on [$layer getName]"
          break
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
            lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
          }
        }
      }
    }
  }
  verdict routing_layers [expr {$routed > 0 && ![llength $high]}] \
    "$routed routed signal nets, above $top_layer: [listed $high]"
}

puts "top floorplan check of $database"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
