# SPARE CELLS
# Groups of spare cells for later metal-only changes, placed after global
# placement so that detailed placement legalizes them with the rest.
# Gate inputs are tied low by the group's tie cell and their outputs left
# open. The gates and the tie net are don't-touch, so that repair leaves
# them. The flip-flop stays free, because the tree builder stops on a
# don't-touch register, and is stitched into a chain by the stage that
# follows. Its functional input is tied and its clock is the area's
# ungated clock. A region whose clock is "none" has no clock branch, and
# its groups have no flip-flop.

set block [ord::get_db_block]
set db [ord::get_db]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "spare cells: no master $name"
  }
  return $master
}

# GROUP CENTRES
# Evenly spaced over each region of rows, then more over the control areas,
# each area's registers split into as many runs along its longer side as it
# takes groups.
set centres {}
foreach region $spare_regions {
  lassign $region x0 x1 y0 y1 columns rows clock
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
      lappend centres [list [dbu $x] [dbu $y] $clock]
    }
  }
}

foreach area $spare_control_areas {
  lassign $area patterns groups clock
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend points [center $inst]
        break
      }
    }
  }
  if {[llength $points] < $groups} {
    fail "spare cells: control area {$patterns} has [llength $points] registers for $groups groups"
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set count [llength $sorted]
  for {set group 0} {$group < $groups} {incr group} {
    set run [lrange $sorted [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap p $run {lindex $p 0}]] / double([llength $run]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap p $run {lindex $p 1}]] / double([llength $run]))}]
    lappend centres [list $x $y $clock]
  }
}

# GROUPS
# The cells of a group start in two rows about its centre.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set pitch [dbu 0.6]
set tie_master [spare_master $spare_tie]
set flop_master [spare_master $spare_flop]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set index 0
set cells 0
foreach centre $centres {
  lassign $centre x y clock
  if {$clock ne "none" && [[$block findBTerm $clock] getNet] eq "NULL"} {
    fail "spare cells: clock port $clock has no net"
  }
  set clock_net [expr {$clock eq "none" ? "NULL" : [[$block findBTerm $clock] getNet]}]
  set prefix spare_$index

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
  [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $tie_net
  set members [list $tie]

  set slot 0
  foreach name $spare_gates {
    set gate [odb::dbInst_create $block [spare_master $name] ${prefix}_g$slot]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $gate setDoNotTouch 1
    lappend members $gate
    incr slot
  }

  # The clock and scan enable nets may be don't-touch, so each is
  # released for the connection only.
  if {$clock eq "none"} {
    set flop NULL
  } else {
    set flop [odb::dbInst_create $block $flop_master ${prefix}_flop]
  }
  if {$flop ne "NULL"} {
    [$flop findITerm D] connect $tie_net
    [$flop findITerm QN] connect [odb::dbNet_create $block ${prefix}_flop_qn]
    foreach {pin net} [list CLK $clock_net SE $enable_net] {
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$flop findITerm $pin] connect $net
      $net setDoNotTouch $kept
    }
    lappend members $flop
  }

  set half [expr {([llength $members] + 1) / 2}]
  set slot 0
  foreach inst $members {
    set column [expr {$slot % $half}]
    set row [expr {$slot / $half}]
    $inst setLocation [expr {$x + ($column - $half / 2) * $pitch}] [expr {$y + ($row - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    incr slot
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  incr cells [llength $members]
  incr index
}
puts [format "spare cells: %d groups, %d cells" $index $cells]
