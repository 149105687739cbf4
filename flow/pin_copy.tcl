# PIN COPY
# Gives every signal pin of the block the shape, layer and status of a pin
# table written by flow/pin_table.py from a layout of the same outline.
# The supply pins are left to the power grid. A pin that the table lacks,
# a pin of the table that the block lacks, or a line that is not
# understood stops the stage.
proc copy_pins {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set source [open $file]
  set lines [split [read $source] \n]
  close $source

  set units ""
  set die ""
  set pins [dict create]
  foreach line $lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    switch -- [lindex $line 0] {
      units { set units [lindex $line 1] }
      die { set die [lrange $line 1 end] }
      pin {
        if {[llength $line] != 8} {
          fail "pin copy: line not understood in $file: $line"
        }
        dict set pins [lindex $line 1] [lrange $line 2 end]
      }
      default { fail "pin copy: line not understood in $file: $line" }
    }
  }
  if {$units != [$block getDbUnitsPerMicron]} {
    fail "pin copy: $file has '$units' units a micron, the block [$block getDbUnitsPerMicron]"
  }
  set area [$block getDieArea]
  if {$die ne [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]} {
    fail "pin copy: die area '$die' in $file differs from the block's"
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
    lassign [dict get $pins $name] status layer_name x1 y1 x2 y2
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
