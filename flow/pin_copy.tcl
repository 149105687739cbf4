# PIN COPY
# Gives every signal pin of the block the shape, layer and status that it
# has in a reference DEF of the same outline. The supply pins are left to
# the power grid. A pin that the reference lacks, a pin of the reference
# that the block lacks, or a statement that is not understood stops the
# stage.
proc read_def_pins {file} {
  set source [open $file]
  set text [read $source]
  close $source
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    fail "pin copy: no units in $file"
  }
  if {![regexp {\nDIEAREA ([^;]*);} $text -> die]} {
    fail "pin copy: no die area in $file"
  }
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < 0} {
    fail "pin copy: no PINS section in $file"
  }
  set pins [dict create]
  foreach statement [split [string range $text [string first ";" $text $start] $end] ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    if {![regexp {^-\s+(\S+)} $statement -> name]} {
      fail "pin copy: statement not understood in $file: [string range $statement 0 80]"
    }
    if {[regexp {\+\s+SPECIAL\y} $statement] || [regexp {\+\s+USE\s+(POWER|GROUND)\y} $statement]} {
      continue
    }
    set shapes [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement]
    set places [regexp -all -inline {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $statement]
    if {[llength $shapes] != 6 || [llength $places] != 5 || [lindex $places 4] ne "N"} {
      fail "pin copy: pin $name in $file is not one shape placed N"
    }
    lassign $shapes - layer x1 y1 x2 y2
    lassign $places - status x y
    dict set pins [string map {\\ {}} $name] \
      [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $status]
  }
  return [list $units [string trim $die] $pins]
}

proc copy_pins {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  lassign [read_def_pins $file] units die pins
  if {$units != [$block getDbUnitsPerMicron]} {
    fail "pin copy: $file has $units units a micron, the block [$block getDbUnitsPerMicron]"
  }
  set area [$block getDieArea]
  if {$die ne "( [$area xMin] [$area yMin] ) ( [$area xMax] [$area yMax] )"} {
    fail "pin copy: die area $die in $file differs from the block's"
  }
  set copied 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
      fail "pin copy: $file has no pin $name"
    }
    lassign [dict get $pins $name] layer_name x1 y1 x2 y2 status
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      fail "pin copy: no layer $layer_name for pin $name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    # The database writes FIRM as FIXED
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    dict unset pins $name
    incr copied
  }
  if {[dict size $pins]} {
    fail "pin copy: the block has no pins [lrange [dict keys $pins] 0 9]"
  }
  puts "pin copy: $copied pins from $file"
}
