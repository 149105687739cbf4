# KIT UPDATE REPLACEMENTS
# A withdrawn cell whose family keeps a higher whole drive takes that drive
# in place. The families below have no drive left. Where a wider family of
# the same kind is no larger than the cell, it takes its place with some
# inputs tied together, and the gate keeps one stage. Entries are
# {new_pin old_pin}.
set eco_swaps {
  AO211 {AO221x2 {A1 A1 A2 A2 B1 B B2 B C C Y Y}}
  AO222 {AO332x2 {A1 A1 A2 A2 A3 A2 B1 B1 B2 B2 B3 B2 C1 C1 C2 C2 Y Y}}
  AO31  {AO32x2 {A1 A1 A2 A2 A3 A3 B1 B B2 B Y Y}}
  AO322 {AO332x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C1 C1 C2 C2 Y Y}}
  OA221 {OA331x2 {A1 A1 A2 A2 A3 A2 B1 B1 B2 B2 B3 B2 C1 C Y Y}}
  OA222 {OA332x2 {A1 A1 A2 A2 A3 A2 B1 B1 B2 B2 B3 B2 C1 C1 C2 C2 Y Y}}
  OA31  {OA331x2 {A1 A1 A2 A2 A3 A3 B1 B B2 B B3 B C1 B Y Y}}
}

# The rest become two cells joined by a new net (@): XOR2 is
# AOI21(a, b, NOR2(a, b)), XNOR2 is OAI21(a, b, NAND2(a, b)), and an AO or
# OA gate is its AOI or OAI form and an inverter. These take the
# fractional drives that the flow otherwise bars. With whole drives the
# slice grew past the top of its utilization band on the frozen outline
# (54.7%), and the repair below upsizes the cells where timing needs it.
set eco_pairs {
  XOR2  {NOR2xp33 {A A B B Y @} AOI21xp5 {A1 A A2 B B @ Y Y}}
  XNOR2 {NAND2xp33 {A A B B Y @} OAI21xp5 {A1 A A2 B B @ Y Y}}
  AO33  {AOI33xp33 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 Y @} INVx2 {A @ Y Y}}
  OA33  {OAI33xp33 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 Y @} INVx2 {A @ Y Y}}
  OA211 {OAI211xp5 {A1 A1 A2 A2 B B C C Y @} INVx2 {A @ Y Y}}
  OA21  {OAI21xp5 {A1 A1 A2 A2 B B Y @} INVx2 {A @ Y Y}}
  OA22  {OAI22xp5 {A1 A1 A2 A2 B1 B1 B2 B2 Y @} INVx2 {A @ Y Y}}
}

# ROUTED HOLD
# Every end keeps the shift margin on the extracted wires; the functional
# margin is spent on the global routes before. A level that repairs hold on
# the routed wires alone keeps its own routed margins there.
if {![info exists groute_hold_repair] || $groute_hold_repair} {
  set routed_hold_margin 8.0
  unset -nocomplain routed_shift_hold_margin
}
