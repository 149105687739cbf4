# STAGE REPORT
# Clocks are ideal before the tree is built.
set block [ord::get_db_block]
set std_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
set gate_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    set std_area [expr {$std_area + $area}]
    incr cell_count
    if {[string match ICG* [$master getName]]} {
      incr gate_count
    } elseif {[$master isSequential]} {
      incr flop_count
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "report: cells %d flops %d clock_gates %d std_area %.1f macro_area %.1f core_area %.1f utilization %.2f" \
  $cell_count $flop_count $gate_count $std_area $macro_area $core_area [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
# MACRO LEGALITY
# every macro inside the core, on the manufacturing grid and clear of the others
set macro_boxes {}
set misplaced {}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || [$box xMin] % $grid || [$box yMin] % $grid || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misplaced [$inst getName]
  }
  foreach other $macro_boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend misplaced "[$inst getName]/$name"
    }
  }
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "report: macros [llength $macro_boxes] fixed, illegal [expr {$misplaced eq "" ? "none" : $misplaced}]"
puts "report: setup wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]]"
puts "report: hold wns [format %.1f [sta::worst_slack -min]] tns [format %.1f [sta::total_negative_slack -min]]"
report_checks -path_delay max -format full_clock_expanded -digits 1

# FUNCTIONAL PATHS
# the same with the scan enable held low, as functional timing holds it
set_case_analysis 0 [get_ports $scan_enable_port]
puts "report: functional setup wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]]"
puts "report: functional hold wns [format %.1f [sta::worst_slack -min]] tns [format %.1f [sta::total_negative_slack -min]]"
report_checks -path_delay max -format full_clock_expanded -digits 1
unset_case_analysis [get_ports $scan_enable_port]
