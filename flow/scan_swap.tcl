source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
open_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# FLOP SWAP
# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold, under the same
# name and at the same place. Both keep the QN polarity from D, so the
# function is unchanged; SI to QN has the polarity of D to QN.
set swapped 0
set masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    fail "$name at [$inst getName] has no scan twin"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  if {$status ne "NONE"} {
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
  dict incr masters [$twin getName]
}
puts "scan swap: $swapped flops"
dict for {master count} $masters {
  puts [format "  %-24s %6d" $master $count]
}

# Flops that have no scan twin are refused here rather than left off the chains.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    fail "sequential cell [$inst getName] ([$master getName]) has no scan twin"
  }
}

# Placement repair keeps off the enable net; its tree is built by location
# once the flops are placed.
$enable_net setDoNotTouch 1

global_connect
save_stage 4_scan
