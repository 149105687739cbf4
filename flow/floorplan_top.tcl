source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl

read_physical
read_timing SS
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)

set block [ord::get_db_block]

# SLICE GRID
# Channel c stands in row c[2] (0 south, 1 north) and column c[1:0] from
# the west. South slices are R0 and north slices MX, so that every ingress
# edge faces the spine. Origins snap to a grid that keeps the slices'
# pins on the top's tracks.
set slices [macros_of $slice_master]
if {[llength $slices] != 8} {
  fail "expected eight $slice_master instances, found [llength $slices]"
}
set master [[lindex $slices 0] getMaster]
set slice_width [um [$master getWidth]]
set slice_height [um [$master getHeight]]

set column_x [list [snap $input_column $slice_grid_x up]]
for {set column 1} {$column < 4} {incr column} {
  lappend column_x [snap [expr {[lindex $column_x end] + $slice_width + $slice_channel}] $slice_grid_x up]
}
set outer_margin [expr {$core_margin + $port_band + $slice_halo}]
set south_y [snap $outer_margin $slice_grid_y up]
set north_y [snap [expr {$south_y + $slice_height + $spine_height}] $slice_grid_y up]
set die_width [snap [expr {[lindex $column_x end] + $slice_width + $edge_margin}] 0.108 up]
set die_height [snap [expr {$north_y + $slice_height + $outer_margin}] 0.54 up]
puts [format "die %.3f x %.3f um, slice %.3f x %.3f um, spine %.3f um, channels %.3f um" $die_width $die_height \
  $slice_width $slice_height [expr {$north_y - $south_y - $slice_height}] \
  [expr {[lindex $column_x 1] - [lindex $column_x 0] - $slice_width}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_tcl

foreach inst $slices {
  if {![regexp {(\d+)$} [$inst getName] -> channel] || $channel > 7} {
    fail "no channel number in [$inst getName]"
  }
  set row [expr {$channel >> 2}]
  set x [lindex $column_x [expr {$channel & 3}]]
  set y [expr {$row ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$row ? "MX" : "R0"}] -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $slice_halo] [dbu $slice_halo] [dbu $slice_halo] [dbu $slice_halo]
}

# ROWS AND TAPS
# Rows remain in the input column, the spine and the port bands along the
# north and south edges; the channels between slices are for routing alone.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# The halos leave a strip of rows 0.3 um wide in each channel, which holds
# nothing but its end caps. Those rows and caps are taken out, so that no
# supply strap follows them into the channel.
set strips {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < [dbu [expr {2 * $slice_halo}]]} {
    dict lappend strips [$box yMin] [list [$box xMin] [$box xMax]]
    odb::dbRow_destroy $row
  }
}
foreach inst [$block getInsts] {
  set cell [$inst getBBox]
  if {[[$inst getMaster] isBlock] || ![dict exists $strips [$cell yMin]]} {
    continue
  }
  foreach span [dict get $strips [$cell yMin]] {
    if {[$cell xMin] >= [lindex $span 0] && [$cell xMax] <= [lindex $span 1]} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "channel rows removed: [llength [concat {*}[dict values $strips]]]"

# SPINE REGIONS
# The network is laid out as a tree. A register whose outputs reach the
# inputs of one slice only sits in front of that slice, one that reaches the
# two slices of a column pair in front of the pair, and one that reaches a
# single row along that row. Reach is traced forward through logic to the
# registers in front of the slices.
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
proc channel_of {inst} {
  regexp {(\d+)$} [$inst getName] -> channel
  return $channel
}

# registers that drive one slice's inputs, through buffers and inverters
set front {}
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {clk scan_en}} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set drivers [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}]
      if {[llength $drivers] != 1} {
        break
      }
      set cell [[lindex $drivers 0] getInst]
      if {[is_register $cell]} {
        dict lappend front [$cell getName] [channel_of $inst]
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
        break
      }
      set net [[$cell findITerm A] getNet]
    }
  }
}
set reach {}
dict for {name channels} $front {
  dict set reach $name [lsort -unique $channels]
}

# channels that a net reaches through logic, stopping at registers
array set net_reach {}
proc net_reach {net depth} {
  global reach net_reach
  set key [$net getName]
  if {[info exists net_reach($key)]} {
    return $net_reach($key)
  }
  set found {}
  if {$depth < 12} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[[$cell getMaster] isBlock]} {
        lappend found [channel_of $cell]
      } elseif {[is_register $cell]} {
        if {[dict exists $reach [$cell getName]]} {
          lappend found {*}[dict get $reach [$cell getName]]
        }
      } else {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[net_reach [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  set net_reach($key) [lsort -unique $found]
  return $net_reach($key)
}

# Two more stages back from the front registers: the column pairs, then
# the rows. Registers that reach more than one row stay free.
for {set pass 0} {$pass < 2} {incr pass} {
  array unset net_reach
  set next $reach
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [dict exists $reach [$inst getName]]} {
      continue
    }
    set channels [net_reach [[$inst findITerm QN] getNet] 0]
    if {$channels ne "" && [llength [lsort -unique [lmap c $channels {expr {$c >> 2}}]]] == 1} {
      dict set next [$inst getName] $channels
    }
  }
  set reach $next
}

# Each group gets a strip of the spine along the slice edge that it serves:
# the front registers next to the slice, the pair registers behind them and
# the row registers behind those. Placement keeps all other cells out of a
# region, so the strips stay narrow and the middle of the spine stays open.
set spine_low [expr {$south_y + $slice_height + $slice_halo}]
set spine_high [expr {$north_y - $slice_halo}]
set groups {}
set counts {}
dict for {name channels} $reach {
  set rows [lsort -unique [lmap c $channels {expr {$c >> 2}}]]
  if {[llength $rows] != 1} {
    continue
  }
  set row $rows
  set columns [lsort -unique [lmap c $channels {expr {$c & 3}}]]
  set pairs [lsort -unique [lmap c $columns {expr {$c >> 1}}]]
  if {[llength $columns] == 1} {
    set key front_$row$columns
    set x0 [lindex $column_x $columns]
    set x1 [expr {$x0 + $slice_width}]
    set depth {0 1}
  } elseif {[llength $pairs] == 1} {
    set key pair_$row$pairs
    set x0 [lindex $column_x [expr {2 * $pairs}]]
    set x1 [expr {[lindex $column_x [expr {2 * $pairs + 1}]] + $slice_width}]
    set depth {1 2}
  } else {
    set key row_$row
    set x0 [lindex $column_x 0]
    set x1 [expr {[lindex $column_x end] + $slice_width}]
    set depth {2 3}
  }
  if {![dict exists $groups $key]} {
    lassign [lmap d $depth {expr {$d * $spine_strip}}] near far
    set y0 [expr {$row ? $spine_high - $far : $spine_low + $near}]
    set y1 [expr {$row ? $spine_high - $near : $spine_low + $far}]
    set region [odb::dbRegion_create $block $key]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu [snap $y0 0.27]] [dbu $x1] [dbu [snap $y1 0.27]]
    dict set groups $key [odb::dbGroup_create $region $key]
  }
  [dict get $groups $key] addInst [$block findInst $name]
  dict incr counts [lindex [split $key _] 0]
}
puts "spine regions: [lsort [dict keys $groups]], registers $counts"

# L2 PINS
# Each top L2 port stands on its row's outer edge straight across from the
# slice pin that drives or reads it, found through any buffer on the net.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
proc slice_pin_of {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return $iterm
    }
  }
  if {$depth > 3} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          set found [slice_pin_of [$other getNet] [expr {$depth + 1}]]
          if {$found ne "NULL"} {
            return $found
          }
        }
      }
    }
  }
  return NULL
}
set placed 0
foreach name [ports_matching $l2_ports] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set iterm [expr {$net eq "NULL" ? "NULL" : [slice_pin_of $net 0]}]
  if {$iterm eq "NULL"} {
    fail "$name reaches no slice pin"
  }
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[[$iterm getInst] getOrient] eq "MX" ? $die_height : 0}]
  place_pin -pin_name $name -layer $edge_layer -location [list $x $y] -force_to_die_boundary
  incr placed
}
puts "L2 pins placed opposite their slice pins: $placed"

# L2 PORT BUFFERS
# Each L2 port gets a buffer in the port band between its pin and the slice
# pin. The buffers fill the band's rows in turn in the order of their pins,
# each as near its pin as the row allows, and stay where they are put.
# Repair keeps off the buffers and both of their nets, since the band has
# room for these buffers alone.
set port_master [[ord::get_db] findMaster $port_buffer]
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu [expr {$south_y - $slice_halo}]] || [$box yMin] >= [dbu [expr {$north_y + $slice_height + $slice_halo}]]} {
    lappend band_rows $row
  }
}
set occupied {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc free_x {row x width} {
  global occupied
  set y [[$row getBBox] yMin]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {$origin + int(ceil(double($right - $origin) / $site)) * $site}]
        set moved 1
      }
    }
  }
  return [expr {$x + $width <= [[$row getBBox] xMax] ? $x : -1}]
}
set ports {}
foreach name [ports_matching $l2_ports] {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  lappend ports [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] > [dbu [expr {$die_height / 2}]]}]]
}
set buffers 0
foreach side {0 1} {
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lmap row $band_rows {expr {([[$row getBBox] yMin] > [dbu [expr {$die_height / 2}]]) == $side ? $row : [continue]}}]]
  if {$side} {
    set rows [lreverse $rows]
  }
  set turn 0
  foreach port [lsort -integer -index 1 [lmap port $ports {expr {[lindex $port 2] == $side ? $port : [continue]}}]] {
    lassign $port name x
    set width [$port_master getWidth]
    set placed_x -1
    for {set try 0} {$try < [llength $rows] && $placed_x < 0} {incr try} {
      set row [lindex $rows [expr {($turn + $try) % [llength $rows]}]]
      set placed_x [free_x $row [expr {$x - $width / 2}] $width]
    }
    if {$placed_x < 0} {
      fail "no room in the port band for the buffer of $name"
    }
    set turn [expr {($turn + $try) % [llength $rows]}]
    set net [[$block findBTerm $name] getNet]
    set buffer_name l2_buffer_$buffers
    set inst [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net]
    set inst [$block findInst [get_full_name $inst]]
    set y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $placed_x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    dict lappend occupied $y [list $placed_x [expr {$placed_x + $width}]]
    incr buffers
  }
}
puts "L2 port buffers: $buffers in [llength $band_rows] rows of the port bands"

# WEST EDGE
# The clock enters at the southwest corner, below every other west port.
# Those keep a spacing at which they fill most of the edge, so that the
# element bus spreads over the whole input column.
place_pin -pin_name $clock_port -layer [lindex $west_layers 0] -location [list 0 $clock_pin_y] -force_to_die_boundary
set west [lsearch -all -inline -not -exact [ports_matching $west_ports] $clock_port]
set_io_pin_constraint -pin_names $west -region left:[expr {$clock_pin_y + 2 * $west_pin_spacing}]-[expr {$die_height - 2}]
place_pins -hor_layers $west_layers -ver_layers $edge_layer -corner_avoidance 2 -min_distance $west_pin_spacing

save_stage 2_floorplan
