r15: the top's kit update ECO
=============================

The top's ECO starts from the top of r13 and reads the ECO'd slice's
views, written one corner a session from the constraints without their
driving cells. It replaced 4,355 withdrawn instances and routed 11,423
nets again. The global route read FF hold at -3.0 ps, which the step does
not judge; after detailed routing and the hold round on the extracted
wires (8 nets routed again) it is +8.5 ps. The top's GDS takes in the
ECO'd slice's GDS.

::

   report: start 4355 withdrawn instances
   report: router violations 0, antenna violations 0
   report: withdrawn instances 0
   report: cells 30774 flops 5325 clock_gates 2 std_area 4392.7 macro_area 99182.7 core_area 139195.3 utilization 74.41
   report: SS setup wns 66.3 tns 0.0 hold wns 28.7 tns 0.0
   report: FF setup wns 244.1 tns 0.0 hold wns 8.5 tns 0.0

The whole run of ``signoff/ssc_top_eco.toml`` passed every check but
the record, which had no row yet, and the recorded run that followed
ended SIGNOFF PASS with 30 checks passed. Its levels check finds the ECO'd slice's own
passing run. ``make check-eco`` (commit ca9b8df) passes on the ECO's
final files: flat setup +58.5 ps (func SS) and hold +8.2 ps (FF), shift
setup +246.3 ps, clock insertion 433.9 ps and skew 33.8 ps over 53,048
pins, SLVT 1.67% slice, 2.76% top and 1.80% overall, both floorplan
checks (slice utilization 53.79%), and the scan shift of all 36 chains
(261,470 cells). The hand-off set ``eco`` passes ``make
check-handoff-eco``.

=========================== ============================ ============================
Figure                      Signed off (r13)             After the ECO (r15)
=========================== ============================ ============================
Withdrawn instances (top)   4,355                        0
Cells (placed, top)         29,827                       30,774
Setup SS / hold FF          +91.2 / +4.9 ps              +69.5 / +6.6 ps
Setup SS / hold FF, flat    +76.6 / +8.2 ps              +58.5 / +8.2 ps
Clock insertion, skew, flat 419.3 ps, 34.2 ps            433.9 ps, 33.8 ps
Wire length (top)           539,469 um                   542,125 um
DRC, router violations      0, 0                         0, 0
IR drop                     1.81%                        1.82%
Power (slices by own run)   379.3 mW                     382.0 mW
=========================== ============================ ============================

What the ECO runs leave unchecked or weak:

- The frozen check's start is the signed-off DEF less the withdrawn
  instances, because sign-off reads the start with the updated LEFs,
  which lack those cells. The kept kinds (ports, pins, pin order,
  outline) do not depend on the cells, but the check does not read the
  signed-off file itself. Every replacement therefore counts as added.
- Sign-off's synthesized netlist is the frozen one with the same
  replacements, not a new synthesis of the RTL on the updated kit.
- The slice's setup margin halved (+134.8 to +71.5 ps) and the top's fell
  by 22 ps. The raised capacitance and the two-stage XOR2 have not been
  split apart.
- The ECO routes most nets again (80% in the slice), so it is close to a
  full reroute around the kept clock tree.
- Fractional drives are placed by the ECO although the flow bars them
  elsewhere, and repair can upsize them but picks no other fractional
  size.
