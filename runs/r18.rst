r18: the top's hold on extracted wires
======================================

The top's tightest hold ends were its ``elem_data`` inputs into
``u_input``. The global route had repaired them to the top's 10 ps margin,
but at FF it read those paths up to 28 ps longer than extraction does
(33.7 ps against 5.5 ps on ``elem_data[185]``), so sign-off found 4.9 ps.
The hand-off views, timed without driving cells, found -2.9 ps on the
same ends, because the constraints' ``BUFx4`` driver adds about 12 ps to
an input's arrival. The worst twenty hold ends at FF of the routed r13
top, timed on its extracted wires in the layout mode with driving cells,
were 13 input ports (``elem_data`` into ``u_input``) and 7 scan hops;
there was no path into or out of a slice and no top register to top
register among them.

The top's routed stage now extracts its wires after detailed routing,
repairs hold to the slice's margins (15 ps on functional ends, 8 ps on
scan hops, which the slice's flow keeps), with the input ports timed at
an ideal edge, and routes the touched nets again (commit 1970b1b). The
ECO's routed hold round times the inputs the same way. The repair added
73 cells and routed 233 nets again, with no router violation and no loss
of setup.

::

   report: FF setup wns 257.8 tns 0.0 hold wns -4.7 tns -9.1
   report: 233 nets to route again after hold repair
   report: router violations 0 after hold repair
   report: FF setup wns 257.8 tns 0.0 hold wns 9.3 tns 0.0

``make hold-ends`` then gives the worst twenty hold ends at FF, before
and after the ECO, with and without driving cells:

=============================== ========== ========== ============ ==========
Database                        Worst      Scan hops  Input ports  Other
=============================== ========== ========== ============ ==========
top r13, driving cells          +5.5 ps    7          13           0
top, driving cells              +9.3 ps    20         0            0
top, ideal inputs               +9.3 ps    20         0            0
top ECO, driving cells          +9.6 ps    19         1            0
top ECO, ideal inputs           +9.6 ps    17         3            0
=============================== ========== ========== ============ ==========

The scan hops keep the slice's 8 ps shift margin and are not padded
further: each ps there costs about a delay cell on each of some 150 hops
for a margin that only scan shift at 10 ns uses.

=============================== ================= =================
Figure                          Before (r13, r15) After (r18)
=============================== ================= =================
Sign-off setup SS, top          +91.2 ps          +91.3 ps
Sign-off hold FF, top           +4.9 ps           +8.8 ps
Sign-off setup SS, top ECO      +69.5 ps          +70.1 ps
Sign-off hold FF, top ECO       +6.6 ps           +8.5 ps
Hand-off views FF hold, top     -2.9 ps           +9.3 ps
Hand-off views FF hold, ECO     0.0 ps            +9.6 ps
Cells, top                      29,827            29,900
Cells, top ECO                  30,774            30,852
Flat setup SS / hold FF         +76.6 / +8.2 ps   +76.5 / +8.2 ps
Clock insertion, skew (flat)    419.3, 34.2 ps    420.4, 34.7 ps
SLVT share, top                 1.83%             1.82%
=============================== ================= =================

The project's own checks on the rebuilt design (commit 2d1bca4) pass:
flat setup +76.5 ps and hold +8.2 ps before the ECO, clock insertion
420.4 ps and skew 34.7 ps, SLVT 1.82% at the top, the top's floorplan
check; after the ECO (``make check-eco``) flat setup +58.5 ps and hold
+8.2 ps, insertion 433.3 ps and skew 35.0 ps, SLVT 1.80% overall, both
floorplan checks (utilization 53.79%) and the scan shift of all 36
chains (261,548 cells).

The sign-off figures come from the recorded runs of the placement,
routing, power, slack, constrained and exceptions checks with
``--record`` on commit bfd643b; the whole runs are r20. The top's worst
sign-off hold end is now a scan hop (``u_network.row_payload_q[771]``,
SI), at +8.8 ps against the slice's +7.8 ps. The r13 row of the table
above is from the layout tool on the r13 database, which read that end
0.6 ps above sign-off; the ECO database of r15 was replaced before its
hold ends were classed.
