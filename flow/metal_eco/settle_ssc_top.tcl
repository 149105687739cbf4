# BEATS WAIT FOR THE ERROR SENDER
# Net names are those of the base's netlist, whose functions are:
#   net11145  flush state IDLE and out of reset (AND2 remap11516), read
#             only by the AND3 remap11517 ahead of elem_ready_q
#   _13099_   not (out of reset and the error sender settled), the NAND3
#             over the settle count
# A spare NOR2 of net11145's inverse and _13099_ takes net11145's place at
# the AND3. _13099_ is wired on M4 and below, whereas its inverse _13100_
# runs up to M7, where a new branch would change the upper masks.
# The same edit serves the spare base and the metal-only ECO, so it takes
# no spare of the two groups that the metal-only ECO's edit uses (36 and
# 37). On the metal-only ECO a gate of group 37 made the router move a
# held net's wiring onto M5.
foreach {net driver} {net11145 remap11516 _13099_ remap15588 _15239_ remap11517} {
  set found ""
  foreach iterm [[eco_net $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set found [[$iterm getInst] getName]
    }
  }
  if {$found ne $driver} {
    eco_fail "$net is driven by '$found', not $driver"
  }
}
set enable [eco_inst remap11517]
if {[[[$enable findITerm A] getNet] getName] ne "net11145"} {
  eco_fail "the AND3's A is not on net11145"
}

set group [eco_group_near $enable "" {36 37}]
set inverter [eco_spare $group INVx1_ASAP7_75t_L]
set gate [eco_spare $group NOR2x1_ASAP7_75t_L]
foreach spare [list $inverter $gate] {
  if {[[$spare findITerm Y] getNet] ne "NULL"} {
    eco_fail "[$spare getName] is in use"
  }
}
eco_connect $inverter A net11145
eco_connect $inverter Y eco_idle_n
eco_connect $gate A eco_idle_n
eco_connect $gate B _13099_
eco_connect $gate Y eco_settle_ready
eco_connect $enable A eco_settle_ready
