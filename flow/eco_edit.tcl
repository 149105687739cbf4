source $::env(FLOW_DIR)/edits.tcl

# CELL EDITS
proc read_file {path} {
  set source [open $path]
  set text [read $source]
  close $source
  return $text
}

proc count_withdrawn {withdrawn} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $withdrawn} {
      incr count
    }
  }
  return $count
}

# The smallest whole drive of the family that the kit still has
proc higher_drive {family flavor withdrawn} {
  set best ""
  set best_strength 0
  foreach cell [get_lib_cells ${family}x*_ASAP7_75t_$flavor] {
    set name [get_name $cell]
    if {$name in $withdrawn || ![regexp "^${family}x(\[0-9\]+)_ASAP7_75t_$flavor\$" $name -> strength]} {
      continue
    }
    if {$best eq "" || $strength < $best_strength} {
      set best $name
      set best_strength $strength
    }
  }
  return $best
}

proc pin_nets {inst} {
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  return $nets
}

proc new_cell {master_name name location orient status pins nets} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$location
  $inst setOrient $orient
  $inst setPlacementStatus $status
  foreach {pin old} $pins {
    if {![dict exists $nets $old]} {
      fail "$name: nothing on pin $old"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master_name has no pin $pin"
    }
    $iterm connect [dict get $nets $old]
  }
  return $inst
}

# One cell in place of another, under the same name and at the same place
proc swap_cell {inst master pins} {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets [pin_nets $inst]
  odb::dbInst_destroy $inst
  new_cell $master $name $location $orient $status $pins $nets
}

# Two cells joined by a new net; the one that drives the output keeps the name
proc split_cell {inst first first_pins second second_pins} {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets [pin_nets $inst]
  odb::dbInst_destroy $inst
  dict set nets @ [odb::dbNet_create [ord::get_db_block] ${name}_eco_net]
  new_cell $first ${name}_eco $location $orient $status $first_pins $nets
  new_cell $second $name $location $orient $status $second_pins $nets
}

# Each withdrawn instance in turn, by the tables of the ECO settings
proc replace_withdrawn {withdrawn swaps pairs} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $withdrawn} {
      continue
    }
    regexp {^([A-Z]+[0-9]+)x[0-9p]+_ASAP7_75t_([A-Z]+)$} $master -> family flavor
    if {[dict exists $swaps $family]} {
      lassign [dict get $swaps $family] target pins
      swap_cell $inst ${target}_ASAP7_75t_$flavor $pins
    } elseif {[dict exists $pairs $family]} {
      lassign [dict get $pairs $family] first first_pins second second_pins
      split_cell $inst ${first}_ASAP7_75t_$flavor $first_pins ${second}_ASAP7_75t_$flavor $second_pins
    } else {
      set target [higher_drive $family $flavor $withdrawn]
      if {$target eq ""} {
        fail "no replacement for $master ([$inst getName])"
      }
      replace_cell [$inst getName] $target
    }
    dict incr counts $master
  }
  foreach master [lsort [dict keys $counts]] {
    puts "report: replaced [dict get $counts $master] $master"
  }
}
