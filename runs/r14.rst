r14: the slice's kit update ECO
===============================

The kit update withdraws 84 cells (28 in each Vt). ``make kit-update``
writes the SS, TT and FF Liberty of the RVT, LVT and SLVT cells and the
three cell LEFs without them, the extraction rules with 263 capacitance
tables raised 10% (the 55 resistance tables kept), and the flow's wire
values with 9 capacitances raised 10%. The script stops on a line that it
cannot read, and it was seen to fail on a garbled row of the rules and on
an unknown option in the wire values.

The signed-off slice held 7,352 withdrawn instances. Families with a
higher whole drive (AO21, AO22, AO32, AO221, AO331, AO332, OA331 and
OA332 x1) take x2 in place. XOR2 and XNOR2 become a NOR2 or NAND2 and an
AOI21 or OAI21, the single-drive AO33, OA33, OA211, OA21 and OA22 their
AOI or OAI form and an inverter, and AO222, AO31, OA221, OA222 and OA31 a
wider family with inputs tied. With whole drives only in the pairs the
slice placed at 54.72% on its frozen outline, above the band of 52 to
54%. With the fractional drives, which the flow bars by its own choice
and not the kit's, it is 53.79%, and setup at global route was better
too (+49.3 against +38.8 ps before repair).

Repair on the global routes at SS and FF added one buffer for slew and
422 hold cells; setup needed none. 20,774 of about 25,800 nets were
routed again, since the new cells and their legalized neighbours touch
most nets. The routed slice then read +4.3 ps of hold at FF on one
staging macro's read address, which the global route had read above the
margin, because it reads the macros' clock nets shorter than extraction.
One round of hold repair on the extracted wires now follows the detailed
route and repairs only the ends under its margin (one buffer; padding
every narrow end had cost 1,133 buffers and 54.34%).

::

   report: start 7352 withdrawn instances
   report: 20774 nets to route again
   report: router violations 0, antenna violations 0
   report: withdrawn instances 0
   report: cells 28828 flops 5974 clock_gates 220 std_area 4305.4 macro_area 2106.7 core_area 11920.1 utilization 53.79
   report: SS setup wns 58.5 tns 0.0 hold wns 23.8 tns 0.0
   report: FF setup wns 244.7 tns 0.0 hold wns 8.2 tns 0.0

The recorded whole run of ``signoff/ssc_slice_eco.toml`` ended SIGNOFF
PASS with 29 checks passed. Its corners time the updated Liberty with
the raised extraction rules, and its platform reads the updated cell
LEFs, so a withdrawn cell would fail it. The frozen check keeps ports,
pins, pin order and outline. The excerpt is
signoff/reports/ssc_slice_eco_r14.txt.

=========================== ============================ ============================
Figure                      Signed off (r11)             After the ECO (r14)
=========================== ============================ ============================
Withdrawn instances         7,352                        0
Cells (placed)              26,129                       28,828
Setup SS / hold FF          +134.8 / +7.8 ps             +71.5 / +7.8 ps
Utilization (Specification) 53.18%                       53.79%
Cell area                   4,231.8 um2                  4,305.4 um2
Wire length                 174,166 um                   178,272 um
DRC, router violations      0, 0                         0, 0
IR drop                     0.45%                        0.45%
Power                       44.31 mW                     44.47 mW
Clock latency, skew         148.2 ps, 11.6 ps            150.9 ps, 12.5 ps
=========================== ============================ ============================
