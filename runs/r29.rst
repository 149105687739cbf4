r29: the 1.20 GHz base with spare cells
=======================================

The grade was built again from synthesis with the spare groups of the
Spare cells note, 28 in the slice and 38 at the top, placed after global
placement and stitched with the chains. Release 1.3's settings put the
slice at 54.16% with fractional-drive spares (49 um2 with the x1 gates
finally chosen would have made it about 54.3%), over the 54% bar:

::

   7_dplace  cells 25587 std_area 4115.7 utilization 52.20   (spares placed)
   8_cts     cells 26747 std_area 4323.5 utilization 53.94
   11_final  cells 26950 std_area 4349.6 utilization 54.16

Repair's sizing is area-neutral on this netlist (``Resized 3704: 495 up,
404 down, 2805 VT``, area -0.1%), so the logic was not where the area
was. The clock network was: the tree builder had sized 148 of the 220
clock gates to the x5.33 to x8 DC cells (114 um2 against 58 um2
synthesized). Three settings were tried, each read at the final stage:

- threshold first (``repair_timing -sequence vt_swap`` to the margin,
  then sizing below 40 ps): 53.96% with the small spares, 54.23% with
  the x1 spares, because the tree and hold cells moved by more;
- leaves of BUFx8 in place of BUFx12f: 53.77% once, 54.44% in the next
  build, when the tree grew from 357 to 677 buffers;
- no x5.33 to x8 clock gates: the gates took 65 um2 and the tree 81 um2,
  53.61% with every spare, setup +63.9 ps. This is the base, with the
  threshold-first repair kept.

At the top the first build gave every group a flip-flop. The 18 groups
in the port bands drew the top's register tree 100 um out to both edges:
the top's registers came at 388.8 ps against 323.2 ps in release 1.3, and
the global route met FF hold at -30.5 ps (TNS -52,663 ps). The bands'
groups now have no flip-flop, which put the registers at 342.3 ps and the
global route at -21.2 ps before its repair. A third group in the input
column (for the input registers) took the top's share to 2.01%, so it was
dropped, the column's grid covering those registers. Setup repair at the
tree then took out the buffer behind ``rst_n``, which sign-off's
electrical check failed (``1 ports meet logic with no buffer``); the top
now gets its port buffers back after repair on the global route. Sign-off
(recorded with ``--record`` after r30):

::

   SIGNOFF PASS ssc_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup_slack_ns=0.070885 hold_slack_ns=0.008145 power_mw=47.527 utilization_spec_pct=53.607
   SIGNOFF PASS ssc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   setup_slack_ns=0.016727 hold_slack_ns=0.008353 power_mw=411.1

``make check-grade`` passed: flat +0.9 ps setup and +8.5 ps hold, SLVT
5.46% slice, 18.67% top and 7.05% overall, insertion 467.6 ps and skew
61.7 ps (the earliest register is a spare flip-flop in the spine), all 36
chains with no macro clock edge, pins as in release 1.2, and the spares:

::

   spare cells: 28 groups (0 without a flip-flop), 392 cells, 26397 other standard cells, share 1.49%
   coverage: farthest cell output1354 at 16.6 um from a group, limit 20.0 um
   spare cells: 38 groups (18 without a flip-flop), 514 cells, 28749 other standard cells, share 1.79%
   coverage: farthest cell u_config.timeout_stage3\[71\]$_DFF_P_ at 28.1 um from a group, limit 30.0 um

Flat setup fell from +14.4 ps to +0.9 ps while the top alone reads
+16.7 ps: the element ports' paths into ``u_dispatch.launch_q`` are about
11 ps longer than in release 1.3. This is the thinnest margin of the
design and was not worked on further.

The spare flip-flops' clock load is small: at the mean register power of
sign-off's runs they take about 0.02 mW in the slice (28 of 6,002
registers) and 0.04 mW at the top (20 of 5,345), an estimate.
