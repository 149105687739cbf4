r08: slice to GDS and its first sign-off
========================================

The slice's tree is built from the clock pin at the middle of the ingress
edge with SLVT buffers, priced at M5's wire values, and its skew bounded
at 15 ps. Without the bound the tree builder clocked the macros 30 to
40 ps ahead of the registers. Hanging the macro clock gates on leaf nets
by hand made it worse (macro pins at 300 to 330 ps, setup near 10 ps).
After the tree the constraints are read again with the tree marked as
built, setup is repaired with 20 ps of margin and hold at SS and FF, with
15 ps of margin on functional paths and 8 ps on the rest. A flat 15 ps
took 4,386 cells, mostly on scan hops, and put the slice at 54.5%.

Global routing with a quarter of every layer held back gave the lowest
peak (97% in the mask macro's channel) and no overflow; two other sets
peaked at 102% and 109%. Detailed routing left no violation. The routed
slice has 26,129 cells (465 port buffers, 316 tree buffers, 2,553 hold
cells) and lands at 53.18% by the specification's count.

The whole sign-off run passed every timing, layout and deck check:
setup +134.8 ps, hold +24.2 ps at SS and +7.8 ps at FF, clock latency
148 ps with 11.6 ps of skew, clock slew 26.8 ps at typical, IR drop
0.45% against 0.8%, power 44.3 mW, DRC and LVS clean. It failed on
mutants (73.3% of all and 45% of control mutants caught) and on the
missing record row. The report's excerpt is signoff/reports/ssc_slice_r08.txt.
The sign-off's ``utilisation_pct`` of 76.3% divides by the row area;
``make check-floorplan-routed`` gives the specification's 53.18%.
