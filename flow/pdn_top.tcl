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
# M5 and M6 serve the top's own rows. M7 lies under each M9 strap, so the
# mesh meets every M6 strap and slice pin that it crosses, and M8 joins the
# M9 straps across the die. The M9 straps are the supply pins and carry
# the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset 1.504
foreach layer {M7 M9} width [list $m7_strap_width $m9_strap_width] {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$mesh_pitch / 2 - $width}] \
    -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER
}
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] \
  -pitch $m8_strap_pitch -offset $m8_strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SLICE GRID
# The M7 straps reach each slice's M6 supply pins where they cross.
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -grid_over_boundary \
  -halo $slice_grid_halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# BUMPS
# An area array: one row over the middle of each slice row, one over the
# middle of the spine, one between each of these and one beyond each slice
# row, about 38 um apart. Each rail has a bump on every step-th M9 strap of
# its net along a row, and the other rail's bumps lie half a step along.
# The phase swaps from row to row, so the rails form a checkerboard. The
# list gives the drop analysis its sources.
set slice_middles {}
foreach inst [macros_of $slice_master] {
  set box [$inst getBBox]
  lappend slice_middles [expr {([$box yMin] + [$box yMax]) / 2}]
}
set slice_middles [lsort -integer -unique $slice_middles]
set south_middle [lindex $slice_middles 0]
set north_middle [lindex $slice_middles end]
set row_pitch [expr {($north_middle - $south_middle) / 4}]
set bump_rows {}
for {set row -1} {$row <= 5} {incr row} {
  set y [expr {$south_middle + $row * $row_pitch}]
  if {$y < [dbu $bump_edge_margin] || $y > [[$block getDieArea] yMax] - [dbu $bump_edge_margin]} {
    error "bump row at [um $y] um lies within $bump_edge_margin um of the die edge"
  }
  lappend bump_rows $y
}
set bump_file [open [stage_path 3_pdn.bumps] w]
set bumps 0
set step [expr {round($bump_pitch / $mesh_pitch)}]
set straps_of {}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  dict set straps_of $net_name [lsort -integer -unique $straps]
}
set row 0
foreach y $bump_rows {
  foreach net_name {VDD VSS} net_phase [list 0 [expr {$step / 2}]] {
    set phase [expr {($net_phase + ($row % 2) * ($step / 2)) % $step}]
    set straps [dict get $straps_of $net_name]
    for {set i $phase} {$i < [llength $straps]} {incr i $step} {
      puts $bump_file [format "%s M9 %.3f %.3f" $net_name [um [lindex $straps $i]] [um $y]]
      incr bumps
    }
  }
  incr row
}
close $bump_file
puts "bumps: $bumps sites on [llength $bump_rows] rows"

save_stage 3_pdn
