# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} {string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef]
set lib_dir $platform_dir/lib/NLDM
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl

# Liberty of one corner: SS, TT or FF
proc corner_libs {corner} {
  global lib_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # the staging macro has a typical view only, used at every corner
  lappend files $lib_dir/fakeregfile_64x64.lib
  return $files
}

# A level that holds hardened blocks names their views in block_lefs and
# block_libs, where CORNER stands for the corner.
set block_lefs {}
set block_libs {}

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs block_lefs
  read_lef -tech $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef -library $lef
  }
}

proc read_timing {corner} {
  global block_libs
  foreach lib [concat [corner_libs $corner] [string map [list CORNER $corner] $block_libs]] {
    read_liberty $lib
  }
}

# STAGE FILES
proc stage_path {name} {
  return $::env(RESULTS)/$name
}

proc open_stage {name} {
  read_physical
  read_timing SS
  read_db [stage_path $name.odb]
}

proc save_stage {name} {
  write_db [stage_path $name.odb]
  write_def [stage_path $name.def]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# snap up or down to a grid in microns
proc snap {value grid {direction nearest}} {
  set steps [expr {double($value) / $grid}]
  switch $direction {
    up { set steps [expr {ceil($steps - 1e-9)}] }
    down { set steps [expr {floor($steps + 1e-9)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $grid}]
}

proc macros_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}
