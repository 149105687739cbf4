# ITEM A: A DRAIN_TIMEOUT OF 0 TURNS DRAINING BY AGE OFF
# Synthesis shares one age compare behind the stamp select, so the compare
# output lies on the slice's longest path into head_aged. The gate goes on
# the valid side instead: each OAI22 that selects between the compare and
# the timeout's zero test takes "slot valid and timeout != 0" in place of
# "slot valid", and its zero-test input goes to the tie net. This is the
# specified function, since a line that is not valid was never aged by the
# compare, and it leaves the compare and the select paths as they are. The
# zero test is the AND3 at the root of the tree over the timeout
# registers' inverted outputs.
set head_aged [eco_inst {u_age.head_aged$_DFF_P_}]
set timeout_zero [eco_net _23491_]

# the net must be the AND over all 16 inverted timeout bits
proc cone_leaves {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match SDF* [[$driver getMaster] getName]]} {
    return [list [$net getName]]
  }
  if {![string match AND* [[$driver getMaster] getName]]} {
    eco_fail "[$net getName] is driven by [[$driver getMaster] getName], not an AND tree"
  }
  set leaves {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend leaves {*}[cone_leaves [$iterm getNet]]
    }
  }
  return $leaves
}
set expected [lsort [lmap bit [lsearch -all -inline -regexp [lmap inst [$eco_block getInsts] {$inst getName}] {^timeout\\\[\d+\\\]\$_DFF_P_$}] {
  [[[eco_inst $bit] findITerm QN] getNet] getName}]]
if {[llength $expected] != 16 || [lsort [cone_leaves $timeout_zero]] ne $expected} {
  eco_fail "_23491_ is not the AND of the 16 inverted timeout bits"
}

# each OAI22 must be the select of its slot as described
foreach {gate slot valid} {_40992_ 1 _05836_ _40993_ 0 _05768_} {
  set register [eco_inst "u_age.g_slot\\\[$slot\\\].valid\$_DFF_P_"]
  if {[[[$register findITerm QN] getNet] getName] ne $valid
      || [[[eco_inst $gate] findITerm A1] getNet] ne $timeout_zero
      || [[[[eco_inst $gate] findITerm B2] getNet] getName] ne $valid} {
    eco_fail "$gate is not the select of slot $slot"
  }
}

set group [eco_group_near $head_aged]
set second_valid [eco_spare $group NOR2x1_ASAP7_75t_L]
set first_valid [eco_spare $group NOR3x1_ASAP7_75t_L]

# slot 1 feeds _40992_ and slot 0 _40993_; each NOR takes the slot's
# inverted valid and the zero test, and the NOR3's third input stays tied
eco_connect $second_valid A _05836_
eco_connect $second_valid B [$timeout_zero getName]
eco_connect $second_valid Y eco_second_valid
eco_connect $first_valid A _05768_
eco_connect $first_valid B [$timeout_zero getName]
eco_connect $first_valid Y eco_first_valid
eco_connect [eco_inst _40992_] A2 eco_second_valid
eco_connect [eco_inst _40993_] A2 eco_first_valid
foreach name {_40992_ _40993_} {
  eco_connect [eco_inst $name] A1 spare_${group}_tie_net
}
