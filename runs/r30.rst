r30: the metal-only ECO
=======================

The slice's first edit put an AND at ``head_aged``'s input. The trial on
the base (``make metal-eco-trial``) gave the path +41.4 ps against +85.0
ps, and gating the shared compare, as the RTL reads, +46.1 ps. Gating the
valid side of the two selects instead keeps +85.1 ps, and is the edit
taken. The first edit, routed by the ECO stage, served as the dry run of
the method:

::

   SIGNOFF PARTIAL ssc_slice_1200_metal_eco: 4 passed (frozen, slack, equiv, routing)

At the top, the first edit rerouted four nets whose wiring ran on M5 to
M7, and the router's session removed 101,862 fill cells
(``134945 cells before, 33083 after``). The stage now locks every cell,
keeps the wiring of nets that only gain pins and run above M4, and the
edit avoids all such nets but the spare flip-flop's output. A held-layer
comparison of the changed nets then showed no change on V4 and above.

Sign-off, with ``--record``:

::

   SIGNOFF PASS ssc_slice_1200_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen: ports, base_layers, pins, pin_order, outline, clock_tree, V4 and M5 to M9: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 8
   setup_slack_ns=0.070847 hold_slack_ns=0.008145 power_mw=47.346

   SIGNOFF PASS ssc_top_1200_metal_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   frozen: ports, base_layers, pins, pin_order, outline, V4 and M5 to M9: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 29
   setup_slack_ns=0.017691 hold_slack_ns=0.008353 power_mw=409.65 ir_drop_pct=1.935

The ECO stage was then moved onto the router hooks (commit 17f996a) and
built again: both levels' final DEFs and netlists, and the bases', were
byte for byte those that had been signed off.

``make check-metal-eco`` passes the grade's routed checks on the ECO's
files (flat +0.9 ps setup and +8.5 ps hold, insertion 467.6 ps, skew
61.7 ps, SLVT as the base, all 36 chains with no macro clock edge), the
spares (2 taken in the slice, 13 at the top), and the reset and latency
checks on release 1.4's RTL and benches. Its endpoint comparison, each
layout extracted in full, fails at the top:

::

   ssc_slice at SS: 11975 through no changed net, largest move -1.08 ps; 1611 reached by the edit
   ssc_slice at FF: 11975 through no changed net, largest move +0.36 ps
   ssc_top at SS:   14225 through no changed net, largest move +23.71 ps (scan_out[32]); 127 reached
   FAIL endpoints: scan_out[32] moved +23.71 ps through no changed net
   FAIL endpoints: scan_out[33] moved -23.46 ps through no changed net
   FAIL endpoints: u_apb.err_address_q[4]$_DFFE_PP_/SI moved -2.05 ps through no changed net
   FAIL endpoints: u_input.g_entry[1].stored_q[512]$_DFF_P_/SI moved -2.50 ps through no changed net
   ssc_top at FF:   14248 through no changed net, largest move +1.07 ps

The two ports' data paths are identical in both layouts (arrival 620.30
ps). Their output budget counts from the register whose clock arrival is
nearest the mean, which after the ECO is another register, with 45.8 ps
of reconvergence credit against 22.5 ps: the rerouted nets moved clock
arrivals by about 0.4 ps, enough to change which register is nearest. The
two scan hops move by coupling to rerouted wires nearby. The row stands
in signoff/pending.

Not done: a separate one-spare dry run at the top, and the release run.

CI on a clean clone of commit f7bf75e, with an empty HOME and beside two
sign-off runs, passed its 20 steps in 1,057 s, the metal-only ECO's two
among them. The commits after f7bf75e change only documents.
