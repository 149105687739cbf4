source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(PROJECT_DIR)/flow/settings/settle_eco.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/edits.tcl

# BASE
# The signed-off top, on the updated kit, timed at both repair corners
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

# EDIT
# Every cell is locked before the router's session opens, as in the
# metal-only ECO, so the session removes no fill of its own. The edit
# adds its cells in sites freed from fill beside the cell that each one
# drives, and legalizes them with every start cell still locked.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed [$inst getName]
  }
}
set hook $::env(TOOL_HOOKS)/hooks/metal_eco_route.tcl
if {[file exists $hook]} {
  source $hook
  metal_eco_route_open
} else {
  global_route -start_incremental
}

set edit_nets {}
set new_cells {}
set removed_fill 0

proc edit_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  if {$name ni $::edit_nets} {
    lappend ::edit_nets $name
  }
  return $net
}

proc edit_connect {inst pin name} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    edit_net [$old getName]
    $iterm disconnect
  }
  $iterm connect [edit_net $name]
  puts "settle edit: [$inst getName]/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $name"
}

proc edit_cell {name master beside} {
  set box [$beside getBBox]
  set window [dbu $::settle_eco_fill_window]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![string match DECAP* [[$inst getMaster] getName]]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $window && [$cell xMin] < [$box xMax] + $window
        && [$cell yMax] > [$box yMin] - $window && [$cell yMin] < [$box yMax] + $window} {
      odb::dbInst_destroy $inst
      incr ::removed_fill
    }
  }
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

source $::env(PROJECT_DIR)/flow/settle_eco/$::env(ECO_EDITS).tcl
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
foreach inst $new_cells {
  $inst setPlacementStatus LOCKED
  puts "report: placed [$inst getName] [[$inst getMaster] getName] at [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]"
}
check_placement -verbose
puts "report: $removed_fill fill and decap cells removed for [llength $new_cells] new cells"
puts "report: nets changed [llength $edit_nets]: [lsort $edit_nets]"
if {![llength $edit_nets]} {
  fail "settle ECO: the edit changes no net"
}

# ROUTE
# Every other signal net is held, and the changed nets are routed anew on
# the metal-only ECO's layers.
set held {}
foreach net [$block getNets] {
  if {[$net getName] ni $edit_nets && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach name $edit_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set changed [open [stage_path changed_nets.txt] w]
puts $changed [join [lsort $edit_nets] \n]
close $changed
if {[info commands metal_eco_route] ne ""} {
  set violations [metal_eco_route $edit_nets $settle_eco_layers $platform_dir/rcx_patterns.rules]
} else {
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex [split $settle_eco_layers -] 0]
  set violations [drt::detailed_route_num_drvs]
}
foreach net $held {
  $net setDoNotTouch 0
}
foreach name $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
if {$violations > 0} {
  fail "settle ECO: the route left $violations violations"
}

# FILL
set fillers {}
foreach vt $fill_vts {
  foreach master $fill_masters {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Only the new cells and fill may differ from the start.
proc fill_count {state} {
  set count 0
  dict for {name cell} $state {
    if {[string match FILLER* [lindex $cell 0]] || [string match DECAP* [lindex $cell 0]]} {
      incr count
    }
  }
  return $count
}
set end_state [cell_state]
set new_names [lmap inst $new_cells {$inst getName}]
dict for {name state} $start_state {
  set master [lindex $state 0]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  if {![dict exists $end_state $name] || [dict get $end_state $name] ne $state} {
    fail "settle ECO: cell $name changed"
  }
}
dict for {name state} $end_state {
  set master [lindex $state 0]
  if {![dict exists $start_state $name] && $name ni $new_names
      && ![string match FILLER* $master] && ![string match DECAP* $master]} {
    fail "settle ECO: unexpected new cell $name"
  }
}
puts "report: cells unchanged but for [llength $new_cells] new cells; fill and decap cells [fill_count $start_state] before,\
  [fill_count $end_state] after"

# FINAL VIEWS
write_db [stage_path 6_final.odb]
write_def [stage_path final.def]
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only [stage_path final.v]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
if {[catch {exec $python $::env(PROJECT_DIR)/flow/eco_neighbours.py held [file dirname $::env(ECO_START)]/final.def \
    [stage_path final.def] [stage_path changed_nets.txt]} result]} {
  fail "settle ECO: $result"
}
puts "report: $result"

# GDS
set gds_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt {R L SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set merge [list $python $::env(FLOW_DIR)/gds_merge.py --def [stage_path final.def] --tech $gds_tech \
  --allow-empty [join $empty_gds_cells |] --out [stage_path final.gds]]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
  lappend merge --lef $lef
}
foreach gds $cell_gds {
  lappend merge --gds $gds
}
foreach gds $block_gds {
  lappend merge --block-gds $gds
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
