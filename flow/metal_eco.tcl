source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(PROJECT_DIR)/flow/settings/metal_eco.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/edits.tcl

# BASE
# The signed-off base, timed at both repair corners
define_corners {*}$repair_corners
read_physical
foreach corner $repair_corners {
  foreach lib [concat [corner_libs $corner] [string map [list CORNER $corner] $block_libs]] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
set ssc_mode func
read_built_constraints
source $rc_tcl
set block [ord::get_db_block]
set start_state [cell_state]

# The base extracted as the neighbours' reference
proc exact_extraction {spef} {
  set extraction_args {}
  set hook $::env(TOOL_HOOKS)/hooks/exact_extraction.tcl
  if {[file exists $hook]} {
    source $hook
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$extraction_args
  write_spef $spef
}
set tech [ord::get_db_tech]
exact_extraction [stage_path neighbours_0.spef]

# EDIT
# The router's session is opened ahead of the edit, which takes spare cells
# only. Every cell is locked first, because the session otherwise removes
# fill wherever it sees a need for room.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set hook $::env(TOOL_HOOKS)/hooks/metal_eco_route.tcl
if {[file exists $hook]} {
  source $hook
  metal_eco_route_open
} else {
  global_route -start_incremental
}
source $::env(FLOW_DIR)/metal_eco_lib.tcl
source $::env(PROJECT_DIR)/flow/metal_eco/$::env(ECO_EDITS).tcl
eco_report
if {![llength $eco_nets]} {
  fail "metal-only ECO: the edit changes no net"
}

# ROUTE
# Every other signal net is held as it is, so the router moves no
# neighbour and no clock trunk to make way. New nets, nets that lost a pin
# and nets whose wiring stays on M4 and below are routed anew on M2 to M4
# alone. A net that only gained pins and has wiring above M4 keeps it, and
# the router adds branches to its new pins. The edit must keep such nets
# few, since nothing but the route itself holds their branches off the
# held layers; sign-off's frozen check judges the result.
set held {}
foreach net [$block getNets] {
  if {[$net getName] ni $eco_nets && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set base_def [file dirname $::env(ECO_START)]/final.def
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set kept [exec $python $::env(PROJECT_DIR)/flow/held_wiring.py --top-metal $metal_eco_top_metal $base_def {*}$eco_nets]
foreach name $kept {
  if {$name in $eco_ripped} {
    fail "metal-only ECO: $name loses a pin and has wiring above M$metal_eco_top_metal"
  }
}
puts "report: nets that keep wiring above M$metal_eco_top_metal: [llength $kept] [lsort $kept]"
foreach name $eco_nets {
  if {$name ni $kept} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set routed [lmap name $eco_nets {expr {$name in $kept ? [continue] : $name}}]
set changed [open [stage_path changed_nets.txt] w]
puts $changed [join [lsort $eco_nets] \n]
close $changed

# NEIGHBOURS
# A changed net laid beside a net with a weak driver, such as a scan hop
# from a flip-flop's QN, moves that net's delay by 5 to 8 ps per fF at SS.
# After the route, the other nets' capacitance is compared with the
# base's, and each driver's delay per fF is read from the Liberty files.
# The nets that would move by more than the limit are written out, and
# the next round, a session of its own on the base, keeps the changed nets
# off the tracks beside them: keep-outs one wire wide lie on the free
# stretches of those tracks, on the changed nets' layers, for the route
# only. A route routed again in one session moved held nets' wiring.
set keep_outs {}
if {[info exists ::env(ECO_NEIGHBOURS)]} {
  set keep_out_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [lindex [split [string map {M ""} $metal_eco_layers] -] 0]
        && [$layer getRoutingLevel] <= $metal_eco_top_metal} {
      lappend keep_out_layers [$layer getName]=[$layer getPitch],[$layer getWidth]
    }
  }
  # No keep-out comes within a cell row of a changed net's cells, whose
  # pins the router must still reach.
  set pin_boxes {}
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach name $routed {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend pin_boxes [list [expr {[$box xMin] - $row_height}] [expr {[$box yMin] - $row_height}] \
        [expr {[$box xMax] + $row_height}] [expr {[$box yMax] + $row_height}]]
    }
  }
  foreach line [split [exec $python $::env(PROJECT_DIR)/flow/eco_neighbours.py keep-outs $base_def $::env(ECO_NEIGHBOURS) \
      --layer {*}$keep_out_layers] \n] {
    lassign $line layer x1 y1 x2 y2
    set near_pin 0
    foreach box $pin_boxes {
      lassign $box bx1 by1 bx2 by2
      if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
        set near_pin 1
        break
      }
    }
    if {!$near_pin} {
      lappend keep_outs [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
    }
  }
  set source [open $::env(ECO_NEIGHBOURS)]
  set neighbours [split [string trim [read $source]] \n]
  close $source
  puts "report: keep-outs [llength $keep_outs] along [llength $neighbours] nets"
}

if {[info commands metal_eco_route] ne ""} {
  set violations [metal_eco_route $routed $metal_eco_layers $platform_dir/rcx_patterns.rules]
} else {
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex [split $metal_eco_layers -] 0]
  set violations [drt::detailed_route_num_drvs]
}
foreach obstruction $keep_outs {
  odb::dbObstruction_destroy $obstruction
}
if {$violations == 0} {
  exact_extraction [stage_path neighbours_1.spef]
  set liberty [concat [corner_libs SS] [string map {CORNER SS} $block_libs]]
  set moved [exec $python $::env(PROJECT_DIR)/flow/eco_neighbours.py victims [stage_path neighbours_0.spef] \
    [stage_path neighbours_1.spef] [stage_path changed_nets.txt] {*}$liberty --limit $metal_eco_neighbour_limit]
  file delete [stage_path neighbours_0.spef] [stage_path neighbours_1.spef]
  set victims [expr {[info exists neighbours] ? $neighbours : {}}]
  set slower 0
  foreach {net delta per_ff move} $moved {
    puts "report: neighbour $net moves [format %+.3f $delta] fF at $per_ff ps per fF, about $move ps"
    if {$move > 0 && $net ni $victims} {
      lappend victims $net
      incr slower
    }
  }
  puts "report: neighbours over $metal_eco_neighbour_limit ps: [expr {[llength $moved] / 4}], $slower not kept out"
  set names [open [stage_path neighbours.txt] w]
  puts $names [join $victims \n]
  close $names
}
foreach net $held {
  $net setDoNotTouch 0
}
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
if {$violations > 0} {
  fail "metal-only ECO: the route left $violations violations"
}

# Not a cell may have been added, removed, moved or resized.
set end_state [cell_state]
if {[dict size $end_state] != [dict size $start_state]} {
  fail "metal-only ECO: [dict size $start_state] cells before, [dict size $end_state] after"
}
dict for {name state} $start_state {
  if {![dict exists $end_state $name] || [dict get $end_state $name] ne $state} {
    fail "metal-only ECO: cell $name changed"
  }
}
puts "report: cells unchanged, [llength $eco_used] spares used, [llength $eco_nets] nets routed again"

# FINAL VIEWS
write_db [stage_path 11_final.odb]
write_def [stage_path final.def]
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only [stage_path final.v]
if {[catch {exec $python $::env(PROJECT_DIR)/flow/eco_neighbours.py held $base_def [stage_path final.def] \
    [stage_path changed_nets.txt]} result]} {
  fail "metal-only ECO: $result"
}
puts "report: $result"

# GDS
set gds_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt {R L SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set merge [list $python $::env(FLOW_DIR)/gds_merge.py --def [stage_path final.def] --tech $gds_tech \
  --allow-empty [join $empty_gds_cells |] --out [stage_path final.gds]]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
  lappend merge --lef $lef
}
foreach gds $cell_gds {
  lappend merge --gds $gds
}
if {[info exists block_gds]} {
  foreach gds $block_gds {
    lappend merge --block-gds $gds
  }
}
puts [exec {*}$merge 2>@1]

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path final.spef]
foreach corner $repair_corners {
  read_spef -corner $corner [stage_path final.spef]
}
read_built_constraints
source $::env(FLOW_DIR)/report.tcl
report_corners $repair_corners
puts [format "report: wire length %.0f um" [routed_length]]
