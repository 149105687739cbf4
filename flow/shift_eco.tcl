source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/settings/eco.tcl
source $::env(FLOW_DIR)/settings/shift_eco.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_edit.tcl
source $::env(FLOW_DIR)/edits.tcl

# UPDATED KIT
set lib_dir $::env(KIT_UPDATE)/lib
set rc_tcl $::env(KIT_UPDATE)/setRC.tcl
set rules $::env(KIT_UPDATE)/rcx_patterns.rules
set withdrawn [split [string trim [read_file $::env(KIT_UPDATE)/withdrawn.txt]] \n]

read_physical
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [concat [corner_libs $corner] [string map [list CORNER $corner] $block_libs]] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
read_built_constraints
source $rc_tcl
set_dont_use [concat $dont_use_cells $withdrawn]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set start_state [cell_state]
set start_cells [llength [$block getInsts]]

# GATED ENABLES
# In each staging macro wrapper the scan enable is inverted once from the
# net that fed the gates' test pins, each enable net that reaches a gate or
# the macro gets an AND with it, and both test pins are tied low.

# The database holds the synthesized names with their brackets escaped, and
# the new cells take the same form, so that parasitics files name them alike.
proc wrapper_cell {wrapper name master location} {
  set escaped [string map {[ \\[ ] \\]} $wrapper]
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $escaped.$name]
  if {$inst eq "NULL"} {
    fail "$wrapper.$name not created"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

set new_cells {}
foreach wrapper $staging_wrappers {
  set read_gate [$block findInst $wrapper.u_read_cg.u_icg]
  set write_gate [$block findInst $wrapper.u_write_cg.u_icg]
  set macro [$block findInst $wrapper.u_macro]
  if {$read_gate eq "NULL" || $write_gate eq "NULL" || $macro eq "NULL"} {
    fail "$wrapper: gates or macro not found"
  }
  set scan_net [[$read_gate findITerm SE] getNet]
  if {$scan_net ne [[$write_gate findITerm SE] getNet]} {
    fail "$wrapper: the gates' test pins are on different nets"
  }
  set location [$read_gate getLocation]

  # New nets take plain names, since parasitics files would read a bracket
  # in a net name as a bus bit.
  set stem [string map {[ _ ] {} . _} $wrapper]
  set scan_low [odb::dbNet_create $block ${stem}_scan_en_n]
  set inverter [wrapper_cell $wrapper idle_inv $idle_inverter $location]
  [$inverter findITerm A] connect $scan_net
  [$inverter findITerm Y] connect $scan_low
  lappend new_cells $inverter

  set gated [dict create]
  foreach {inst pin} [list $read_gate ENA $macro ren_in $write_gate ENA $macro wen_in] {
    set enable [[$inst findITerm $pin] getNet]
    set key [$enable getName]
    if {![dict exists $gated $key]} {
      set index [dict size $gated]
      set net [odb::dbNet_create $block ${stem}_enable_gated_$index]
      set gate [wrapper_cell $wrapper idle_and_$index $idle_and $location]
      [$gate findITerm A] connect $enable
      [$gate findITerm B] connect $scan_low
      [$gate findITerm Y] connect $net
      lappend new_cells $gate
      dict set gated $key $net
    }
    move_pin $inst $pin [dict get $gated $key]
  }

  set tie_net [odb::dbNet_create $block ${stem}_test_enable_low]
  set tie [wrapper_cell $wrapper idle_tie $idle_tie $location]
  [$tie findITerm [lindex $idle_tie_pin 0]] connect $tie_net
  move_pin $read_gate SE $tie_net
  move_pin $write_gate SE $tie_net
  lappend new_cells $tie
  puts "report: $wrapper [dict size $gated] gated enables from [$scan_net getName]"
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# PLACEMENT
# The start has fill in every free site, so the fill within a window of
# each wrapper's gates gives way, every start cell stays locked, and the
# new cells are legalized into the freed sites. Fill returns after routing.
set removed_fill 0
foreach wrapper $staging_wrappers {
  set box [[$block findInst $wrapper.u_read_cg.u_icg] getBBox]
  set window [dbu $fill_window]
  set x0 [expr {[$box xMin] - $window}]
  set x1 [expr {[$box xMax] + $window}]
  set y0 [expr {[$box yMin] - $window}]
  set y1 [expr {[$box yMax] + $window}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![string match DECAP* [[$inst getMaster] getName]]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed_fill
    }
  }
}
puts "report: $removed_fill fill and decap cells removed for [llength $new_cells] new cells"
global_route -start_incremental
legalize_changed $start_state
set moved 0
dict for {name state} $start_state {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $state 1]} {
    incr moved
  }
}
puts "report: start cells moved $moved"
if {$moved > 0} {
  fail "$moved start cells moved in legalization"
}
foreach inst $new_cells {
  puts "report: placed [$inst getName] [[$inst getMaster] getName] at [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]"
}

# GLOBAL ROUTE
set touched [touched_nets $start_state]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "report: [llength $touched] nets to route again"
global_route -end_incremental
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report.tcl
report_corners $repair_corners
save_stage 4_groute
