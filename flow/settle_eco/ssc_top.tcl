# BEATS WAIT FOR THE ERROR SENDER
# Net names are those of the kit update ECO's netlist, whose functions are:
#   _15177_  OR3 _25054_, whose inverse is the next elem_ready
#   _14691_  not (flush state bit 1 clear and out of reset), the OR3's B
#   _05130_  QN of u_flush.state_q[1]
#   _13128_  out of reset and the error sender settled, the AND5 over the
#            settle count
# A new NAND2 of _05130_ and _13128_ takes the place of _14691_ at the OR3,
# which _14691_'s other readers keep.
set ready [$block findInst {u_input.elem_ready_q$_SDFF_PP0_}]
if {$ready eq "NULL"} {
  fail "settle edit: no u_input.elem_ready_q"
}
foreach {net driver} {_15177_ _25054_ _14691_ _24570_ _05130_ {u_flush.state_q\[1\]$_DFF_P_} _13128_ _23007_} {
  set found ""
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set found [[$iterm getInst] getName]
    }
  }
  if {$found ne $driver} {
    fail "settle edit: $net is driven by '$found', not $driver"
  }
}
set or3 [$block findInst _25054_]
if {[[[$or3 findITerm B] getNet] getName] ne "_14691_"} {
  fail "settle edit: the OR3's B is not on _14691_"
}
foreach iterm [[[$ready findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal] && [[[$iterm getInst] findITerm A] getNet] ne [[$or3 findITerm Y] getNet]} {
    fail "settle edit: elem_ready_q's D is not the OR3's inverse"
  }
}

set nand [edit_cell settle_eco_nand NAND2x1_ASAP7_75t_L $or3]
edit_connect $nand A _05130_
edit_connect $nand B _13128_
edit_connect $nand Y settle_eco_ready_n
edit_connect $or3 B settle_eco_ready_n
