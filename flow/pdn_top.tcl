source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
open_stage 2_floorplan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 and M6 serve the top's own rows in the input column and the spine. M8
# lies over M6 at the same pitch and offset and is joined to it along the
# whole overlap. The M9 straps are the supply pins and carry the bumps.
set m6_offset 1.504
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch $m9_strap_pitch -offset 2.0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch $cut_pitch_m6_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m9

# SLICE GRID
# The M9 straps reach each slice's M6 supply pins by stacked vias. Where an
# M8 strap of the other net lies in the way the stack is left out, and the
# next crossing serves.
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch $cut_pitch_m9

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# BUMPS
# Bumps stand over the macro rows, where the macros draw most current. Each
# rail has one every bump pitch along a row, and the two rails alternate on
# their own M9 straps. The list gives the drop analysis its sources.
set bump_rows {}
foreach inst [macros_of $slice_master] {
  set box [$inst getBBox]
  lappend bump_rows [expr {[$inst getOrient] eq "MX" ? [$box yMax] - [dbu $bump_row_inset] : [$box yMin] + [dbu $bump_row_inset]}]
}
set bump_rows [lsort -integer -unique $bump_rows]
set bump_file [open [stage_path 3_pdn.bumps] w]
set bumps 0
foreach net_name {VDD VSS} phase {0 1} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  set step [expr {round($bump_pitch / $m9_strap_pitch)}]
  for {set i $phase} {$i < [llength $straps]} {incr i $step} {
    foreach y $bump_rows {
      puts $bump_file [format "%s M9 %.3f %.3f" $net_name [um [lindex $straps $i]] [um $y]]
      incr bumps
    }
  }
}
close $bump_file
puts "bumps: $bumps sites on [llength $bump_rows] rows"

save_stage 3_pdn
