r22: scan order, clock balance and hold repair for Release 1.1
==============================================================

Release 1.0 carried 2,553 hold cells a slice and 6,728 at the top. Most
of them padded scan hops between flops of different clock gates, since
the chains were stitched by clock port and location. This run changes the
layout only, with the RTL and constraints of release 1.0. Each row below
is one build of both levels from the committed files of its commit, read
at the flow's final report (SS setup, FF hold) and by ``make cell-kinds``.

Scan order
~~~~~~~~~~

The stitch now takes whole clock-gated groups as runs. Stripes, one a
chain, take whole groups by the group's centre where the balance allows
and ungated flops by their own place. Runs follow the stripe's
serpentine, and a small run is walked from where the last one ended. The
top's frame is turned so that its stripes run east from the west edge, and
its chains start and end beside their ports.

============================== ========== ========== =========== ===========
Chains                         Slice      Top        Slice 1.0   Top 1.0
============================== ========== ========== =========== ===========
Chains and lengths             4 of 1,493 3 of 1,727 4 of 1,493  3 of 1,728,
                               to 1,494   to 1,730,  to 1,494    1 of 141
                                          1 of 141
Runs of one clock branch       208        7          --          --
Crossings between branches     204        3          --          --
Scan-hop hold cells            46         5          1,714       3,317
============================== ========== ========== =========== ===========

Each crossing is timed in the shift mode like any other hop, and hold
repair pads it to the scan margin of 8 ps with delay cells. The branches
differ by tens of picoseconds against the 10 ns shift period, so none
calls for a lockup latch. The top's three chains on ``clk`` differ by 3
flops (1,727 to 1,730) where release 1.0 had 1,728 each, since each
synchronizer's second stage follows its first stage after the stripes are
cut. The shift time follows the longest chain, 0.1% longer than in
release 1.0.

With the new order alone, the slice's routed setup fell from +122.7 to
+55.0 ps at the same cells. The worst path
(``u_drain.slot_line`` to ``u_age.head_aged``, 31 stages) is pure logic,
and the tree stage's repair stops once its 20 ps aim is met, so what it
leaves depends on the placement. Aimed at 60 and 120 ps, the slice came
out at +98.1 and +143.5 ps with 2.6 um2 more cell area; the slice now aims
at 120 ps.

Once the tree is built, each run is put in order of its leaf buffers, the
latest first, and walked by location within a leaf (flow/scan_order.tcl),
so that a hop in a run stays on one leaf or goes to one clocked earlier.
Chains keep their flops, runs, ends and synchronizer pairs; the order is
written to 8_cts.chains. Without it, both levels met the flow's 8 ps scan
margin on their own extraction, but sign-off read the closest hops 1.3 to
2.5 ps worse (+7.6 ps at the slice, +6.8 ps at the top, both scan hops
inside one gated group). With it the flow's final report reads +9.5 and
+10.9 ps at FF, and sign-off +9.3 and +9.7 ps.

Clock balance through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-groups`` gives each gated group's arrival against the
ungated registers that it feeds (routed wires, mean of the clock pins).

=================================== ========== ========== ========== ==========
Group, against the registers it     1.0 SS     1.0 FF     1.1 SS     1.1 FF
feeds (ps)
=================================== ========== ========== ========== ==========
Top ``u_input.g_entry[*]`` (1,054   +10.7      +5.8       +9.5       +5.5
fed)
Slice ``u_age.g_slot[*]``           -1.9       -2.6       +1.8       -0.3
Slice ``u_cam.g_line[*].u_state``   -0.7       -3.2       +3.9       +0.6
Slice ``u_cam.g_line[*].u_tag``     -0.9       -2.1       +1.6       -0.8
Slice ``u_ingress.u_head_cg``       -1.9       -2.5       +0.7       0.0
Slice ``u_mask_sram.u_read_cg``     +8.8       +5.2       +6.8       +4.5
=================================== ========== ========== ========== ==========

The top's gated groups now aim at the mean that the free registers
reached, and the gate's size (ICGx1 to ICGx5, LVT or SLVT) brings each to
within 1.2 ps of it after the delay buffers, on the tree's placement
estimate. On the extracted wires the free registers' larger tree comes
out 9 ps earlier than that estimate, so the routed groups still stand
+9.5 ps (SS) and +5.5 ps (FF) after the registers they feed, about as in
release 1.0. A late launch helps hold on these paths, and the hold cells
between top registers fell from 1,173 to 55, mostly through the repair
changes below. The slice's tree builder balances its gated groups within
its 15 ps bound; no slice group is more than +4.5 ps late at FF, and its
gated-to-ungated paths carry 2 hold cells.

The element inputs
~~~~~~~~~~~~~~~~~~

An element input is launched at the register nearest the mean arrival,
with no reconvergence credit between that register's clock path and the
entry's, so at FF the 5% derates alone cost some 26 ps, the uncertainty
8 ps and the entry's hold time 6 ps, against a port buffer of about 16 ps.
Each entry load so needs one delay cell. Clocking ``u_input``'s entries
earlier was tried at 24 and 40 ps ahead of the free registers:

================================== ========== ========== ==========
``clock_gate_advance``             0          24 ps      40 ps
================================== ========== ========== ==========
Hold cells on ``elem_data``,       2,190      1,925      1,757
``elem_addr``, ``elem_be`` and
``elem_index`` into ``u_input``
Hold cells from ``u_input`` into   190        670        824
``u_network`` and ``u_dispatch``
All hold cells of the top          2,408      3,537      3,580
Routed setup (flow's report)       +71.9 ps   +75.9 ps   +42.3 ps
================================== ========== ========== ==========

Every picosecond taken off the entries' hold is given back on
``u_input``'s paths into ``u_network`` and ``u_dispatch``, and the mean
arrival that the budgets start from moves with the entries. We keep the
entries at the free registers' mean (advance 0). These rows were built on
the flow of commit fbf2132 with hold repaired on the global routes.

Hold repair and the setup it cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three findings decided the top's repair:

- Global routes read the delay-buffered branches of the top's tree later
  than extraction does, so hold repaired on them padded some 3,000 ends
  that met hold on the extracted wires (5,518 hold cells against 2,380
  with hold repaired on the routed top alone). The top and its ECO now
  repair hold on the extracted wires only, to 15 ps on functional ends and
  8 ps on scan hops; the ECO's top went from 4,514 to 2,631 hold cells.
- Hold repair had sized the element ports' buffers into delay cells and
  padded the port nets, which every load shares, so the entries' hold
  delay sat on the setup-critical paths into ``u_dispatch``: the tree
  stage's setup fell from +150 to +5 ps across its hold repair. The loads
  with over 150 ps of setup slack now move to a buffer of their own
  (``input_branch``), and the port nets, port buffers and the nets to the
  other loads are held in every hold repair. The tree stage then kept
  +111.9 ps.
- The top's setup repair aims at 150 ps. At 60, 100 and 150 ps the
  routed top came out at +53.0, +72.3 and +94.0 ps on one flow, and the
  same aim moved by tens of picoseconds as the scan order and the tree
  changed, always on the element ports' paths into ``u_dispatch``.

Tried and dropped: a late clock branch for ``u_dispatch`` (+20 to
+40 ps) gained setup at the global route but lost it again to hold
padding on the same input paths; holding every port buffer's output net
left hold misses of 50 ps that repair could not reach; letting the
router's hold repair pad ends that meet the margin narrowly took 7,222
hold cells; extraction with the kit's via resistance in ohms changed no
figure, since the layout tool's extraction does not read it.

Scan repeaters
~~~~~~~~~~~~~~

At 100 um steps the repeater inputs saw at most 134 ps of slew at SS, the
slices' own scan outputs 139 ps at 88 um, and the port-driven segments
112 ps, against the 320 ps limit. Repeaters now drive up to 150 um, and
the segment that a slice's scan output drives stays within 100 um. The
flow's log names each of the 72 scan port nets with its length and
repeaters: 136 repeaters on 58 nets (201 on 66 in release 1.0). The
top's own chains now start and end 79 to 143 um from their ports, and
none of their eight nets carries a repeater.
