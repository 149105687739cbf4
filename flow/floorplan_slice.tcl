source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl

read_physical
read_timing SS
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)

# OUTLINE
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set routed_area [expr {$cell_area * $placement_growth * $tree_hold_growth}]
set core_height [expr {($routed_area + $macro_area) / ($util_target / 100.0 * $core_width)}]
set core_height [snap $core_height 0.54 up]
puts [format "outline: scan cells %.1f um2, routed estimate %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $routed_area $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_top [expr {$core_margin + $core_height}]
set core_right [expr {$core_margin + $core_width}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $tracks_tcl

# MACRO ROW
# Macros stand along the write-port edge in R0 and MY pairs whose pin edges
# face a shared channel; every channel takes an equal share of the spare width.
set macros [macros_of $macro_master]
set mask_macro {}
array set word_macro {}
foreach inst $macros {
  if {[string match $macro_mask_pattern [$inst getName]]} {
    lappend mask_macro $inst
  } elseif {[regexp {(\d+)\D*$} [$inst getName] -> word]} {
    set word_macro($word) $inst
  }
}
if {[llength $mask_macro] != 1 || [array size word_macro] != 8} {
  fail "expected one mask macro and eight word macros, found [llength $macros] macros"
}
set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
set channel [snap [expr {($core_width - [llength $macros] * $macro_width) / [llength $macro_pairs]}] 0.054 down]
if {$channel < $macro_channel_min} {
  fail "macro channels of $channel um are under $macro_channel_min um"
}
puts "macro channel: $channel um"

# The halo is a full channel wide on both sides. A back side meets the
# next macro's back or the core edge, and the pin side's halo covers the
# whole channel, so row cutting leaves no row piece in it.
proc put_macro {inst x y orient channel top_halo} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $channel] 0 [dbu $channel] [dbu $top_halo]
}

# Macro pins sit 0.108 um above a multiple of 0.096, so a row origin on the
# 0.048 um grid puts every pin on an M4 track.
set row_y [snap $core_margin 0.048 up]
set x $core_margin
foreach slot $macro_pairs {
  if {$slot eq "mask"} {
    put_macro $mask_macro $x $row_y MY $channel $macro_halo_top
    set x [expr {$x + $macro_width + $channel}]
  } else {
    lassign $slot west east
    put_macro $word_macro($west) $x $row_y MY $channel $macro_halo_top
    set x [expr {$x + $macro_width + $channel}]
    put_macro $word_macro($east) $x $row_y R0 $channel $macro_halo_top
    set x [expr {$x + $macro_width}]
  }
}

# ROWS AND TAPS
# Rows are cut at the macros' halos, so the whole macro band stays free of cells.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $channel -halo_width_y $row_halo_y

# PINS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
place_pin -pin_name $clock_port -layer $pin_layer -location [list [expr {$die_width / 2}] $die_height] \
  -force_to_die_boundary
set ingress [ports_matching $ingress_ports]
set ingress [lsearch -all -inline -not -exact $ingress $clock_port]
set_io_pin_constraint -pin_names $ingress -region $ingress_edge:*
set_io_pin_constraint -pin_names [ports_matching $write_ports] -region $write_edge:*
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

save_stage 2_floorplan
