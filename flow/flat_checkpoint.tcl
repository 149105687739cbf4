# A level's stage database as the flat timing check reads it: the netlist
# and the wires' parasitics estimated at slow corner values from the
# placement, or from the global routes once there are any.
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
open_stage $::env(CHECKPOINT)
source $rc_tcl

set out $::env(CHECKPOINT_OUT)
file mkdir $out
if {[string match 9_* $::env(CHECKPOINT)]} {
  set estimate -global_routing
} else {
  set estimate -placement
}
set spef $out/$::env(LEVEL).spef
estimate_parasitics $estimate -spef_file $spef
write_verilog $out/$::env(LEVEL).v

# TIE NETS
# The placement estimate leaves out every net that a tie cell drives, and
# flat timing refuses such a net: on a slice pin it is annotated inside the
# slice only. Each tie net that the file lacks is added to it as one node,
# with the net's half-perimeter at the signal wire values.
proc spef_name {name} {
  return [regsub -all {[^A-Za-z0-9_\\\[\]]} $name {\\&}]
}

proc spef_pin {iterm} {
  return "[spef_name [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]"
}

set source [open $spef]
set text [read $source]
close $source
if {![regexp {\n\*C_UNIT 1 PF\n} $text] || ![regexp {\n\*R_UNIT 1 OHM\n} $text]} {
  fail "$spef is not in pF and ohm"
}
set names [dict create]
foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
  dict set names "*$index" $name
}
set estimated [dict create]
foreach {line name} [regexp -all -inline -line {^\*D_NET (\S+) } $text] {
  dict set estimated [expr {[dict exists $names $name] ? [dict get $names $name] : $name}] 1
}

set capacitance [est::wire_signal_capacitance [sta::cmd_scene]]
set resistance [est::wire_signal_resistance [sta::cmd_scene]]
set sink [open $spef a]
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  foreach driver [$inst getITerms] {
    set net [$driver getNet]
    if {![$driver isOutputSignal] || $net eq "NULL" || [dict exists $estimated [spef_name [$net getName]]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        fail "no position for [spef_pin $iterm]"
      }
      lappend xs $x
      lappend ys $y
    }
    set metres [expr {1e-6 * ([um [tcl::mathfunc::max {*}$xs]] - [um [tcl::mathfunc::min {*}$xs]] \
      + [um [tcl::mathfunc::max {*}$ys]] - [um [tcl::mathfunc::min {*}$ys]])}]
    set cap [format %.6g [expr {$capacitance * $metres * 1e12}]]
    set res [format %.6g [expr {$resistance * $metres / 2}]]

    set name [spef_name [$net getName]]
    puts $sink "\n*D_NET $name $cap\n*CONN\n*I [spef_pin $driver] O"
    foreach load $loads {
      puts $sink "*I [spef_pin $load] I"
    }
    puts $sink "*CAP\n1 $name:1 $cap\n*RES\n1 [spef_pin $driver] $name:1 $res"
    set count 1
    foreach load $loads {
      puts $sink "[incr count] $name:1 [spef_pin $load] $res"
    }
    puts $sink "*END"
    incr added
  }
}
close $sink
puts "checkpoint $::env(CHECKPOINT) of $::env(LEVEL): netlist and parasitics ($estimate) in $out, $added tie nets added"
