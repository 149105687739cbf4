r33: the top's endpoint comparison, and the Release 1.4.1 run
=============================================================

Release 1.4's comparison of endpoint slack between the spare base and the
metal-only ECO failed at the top on two classes of endpoint (r30, r31).
This run changes the comparison for the first class and the top's route
for the second. The RTL, the constraints, the base layouts, the slice's
ECO and the sign-off configurations do not change.

**Port budgets.** ``scan_out[32]`` and ``scan_out[33]`` moved +23.71 and
-23.46 ps with identical data and clock paths. The budgets count from the
register whose clock arrival lies nearest the tree's mean, and after the
ECO that was another register (``u_input.g_entry[0].stored_q[519]``
against ``u_input.g_entry[1].stored_q[396]``), with another common clock
path. The comparison now times the ECO a second time from a copy of the
constraints in which each budget names the base's register
(``tests/metal_eco/endpoints.tcl``), and judges that timing. The ECO's
timing under its own registers is still made and listed, with each
endpoint whose slack depends on the choice, in
``ENDPOINTS_references.txt`` beside the comparison.

**Coupled scan hops.** Both hops are driven straight from a flip-flop's
QN, with no buffer or hold cell on the net:

================================================ ======= ======= ====== ==========
Hop                                              Wire    Load    Slew   Move (r30)
================================================ ======= ======= ====== ==========
``stored_q[108]`` QN to ``stored_q[512]`` SI     31.0 um 7.3 fF  100 ps -2.50 ps
``timeout_q[2]`` QN to ``err_address_q[4]`` SI   5.1 um  2.7 fF  46 ps  -2.05 ps
================================================ ======= ======= ====== ==========

Load and slew are the base's at SS, pins included.

The only scan flip-flop, SDFHx1, drives QN with 6.15 ps per fF at SS
(Liberty, second to fourth load point), against 1.3 to 1.8 for the BUFx3
and BUFx4 that drive most long nets. In the ECO's extraction the first
net gained 0.62 fF of coupling to ``_12854_`` over a long parallel run,
less 0.24 fF of ground capacitance, so its load rose 0.375 fF. Its QN
delay grew 2.05 ps, and the larger slew at SI added 0.36 ps of setup
time. The second net gained 0.21 fF to each of ``_12967_`` and
``_12960_``, a 0.23 fF rise in all, for 1.66 ps of QN delay and 0.37 ps
of setup time.

The ECO stage now prices every other net's change of capacitance after
its route with the driver's delay per fF from the slow Liberty files
(``flow/eco_neighbours.py``), and lists those over 0.8 ps, which is about
two thirds of the endpoint move on such a hop. The next round, a stage of
its own on the base, puts keep-outs one wire wide on the free stretches
of the tracks beside each listed net, on M2 to M4, for the route only.
No keep-out comes within a cell row of a changed net's cells. The top
takes three rounds, and the third is the ECO. The slice keeps its single
route.

::

   round 1  neighbours over 0.8 ps: 14 (_03892_ +0.273 fF at 6.15 ps per fF, about +1.68 ps)
   round 2  keep-outs 140 along 14 nets; neighbours over 0.8 ps: 1 (_12831_ +0.80 ps)
   round 3  keep-outs 142 along 15 nets; the same route as round 2
   every round: violations 0, held nets 32510, with other wiring 0, setup +13.6 ps, hold +8.5 ps

Two designs failed on the way and were not taken. Keep-outs that covered
the listed nets' own wires and both tracks beside them left 26 router
violations, shorts and spacing between the keep-outs and held wires. A
second route of the changed nets in one session moved the wiring of two
held nets, ``_04856_`` and the clock leaf net ``clknet_leaf_16__05350_``,
with or without keep-outs, so each round is now a session of its own and
the stage fails if any held net's wiring differs from the base's DEF. In
r31's trial, ``_12803_``, which the edit does not change, had gained 0.30
fF, so that trial's route had probably moved held wiring too; it was not
checked then. Round 1 is not byte for byte r30's route: three of the
changed nets (``_12828_``, ``_12853_``, ``_12854_``) take other tracks
once the stage has extracted the base before the edit. Rounds run again
give the same DEF.

**Comparison, top at SS.** Largest move through no changed net, in ps:

=================================== ============ ============== =============
Layout, comparison                  Ports        Scan hops      Result
=================================== ============ ============== =============
r30 route, r30 comparison           +23.71       -2.50, -2.05   FAIL
r30 route, base references          within 0.06  -2.50, -2.05   FAIL
rounds' route, base references      within 2     within 2       PASS (-1.81)
rounds' route, own references       -5.27                       listed only
=================================== ============ ============== =============

The second row is the changed comparison on a bad input, r30's layout,
and it still fails the two hops:

::

   endpoints: 4768 depend on the reference registers; under each layout's own, largest move +23.71 ps (scan_out[32])
   endpoints: 14225 through no changed net, largest move -2.50 ps (u_input.g_entry[1].stored_q[512]$_DFF_P_/SI)
   FAIL endpoints: u_apb.err_address_q[4]$_DFFE_PP_/SI moved -2.05 ps through no changed net
   FAIL endpoints: u_input.g_entry[1].stored_q[512]$_DFF_P_/SI moved -2.50 ps through no changed net

On the rounds' route, in the working build:

::

   ssc_slice at SS: 11975 through no changed net, largest move -1.08 ps; 1611 reached by the edit
   ssc_slice at FF: 11975 through no changed net, largest move +0.36 ps
   ssc_top at SS:   14225 through no changed net, largest move -1.81 ps (u_input.g_entry[0].stored_q[420]$_DFF_P_/D); 127 reached
   ssc_top at FF:   14248 through no changed net, largest move +1.19 ps (u_input.g_entry[0].stored_q[420]$_DFF_P_/D)
   PASS endpoints (all four)

Under the ECO's own reference registers the largest move through no
changed net is -5.27 ps (``apb_prdata[8]``) at SS, among 4,834 endpoints
whose slack depends on the choice, against +23.71 ps in r30.

A partial sign-off of the new top ECO in the working build:

::

   PASS  frozen       15 of 15 items passed, 73 s
   PASS  slack        36 of 36 items passed, 84 s
   PASS  routing      5 of 5 items passed, 264 s
   figures: wire_length_um=5.6313e+05 period_ns=0.833 setup_slack_ns=0.017628 hold_slack_ns=0.008353

Setup moved from +17.69 ps (r30) to +17.63 ps and hold stayed at +8.35
ps. The one-spare dry run takes one round and its DEF is unchanged, and
so are the slice's final DEF, netlist, GDS and views.

The release run
---------------

``make signoff THREADS=8 SIGNOFF_JOBS=14`` ran once, without a break, on
a clean clone of commit 37148d3 with an empty build folder. It started
at 07:29:58 and ended with exit code 0 after 178 min 10 s.

::

   SIGNOFF PASS ssc_slice, ssc_top, ssc_slice_eco, ssc_top_eco,
                ssc_slice_shift_eco, ssc_top_shift_eco, ssc_slice_1200,
                ssc_top_1200, ssc_slice_1200_metal_eco, ssc_top_1200_metal_eco
                (all under --release)
   SIGNOFF PASS ssc_top_1200_metal_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   figures: wire_length_um=5.6313e+05 setup_slack_ns=0.017628 hold_slack_ns=0.008353 nets_rerouted=29
   PASS handoff (10 of 10: five sets, both levels)
   ssc_top at SS: 14225 through no changed net, largest move -1.81 ps; PASS endpoints
   ssc_top at FF: 14248 through no changed net, largest move +1.19 ps; PASS endpoints

- Of the 139 figures in runs/signoff.csv, 137 came out equal at six
  significant digits. The two others are the top ECO's, from its new
  route: setup 0.017691 to 0.017628 ns and wire length 563,129 to
  563,133 um. Those rows were then written again by a whole run of
  ``signoff run signoff/ssc_top_1200_metal_eco.toml --record`` on the
  working build, whose files are byte for byte the release build's. That
  run gave ``SIGNOFF PASS ssc_top_1200_metal_eco: 30 passed; not
  applicable: antenna, rebuilt, faults, record``, its lock check among
  the passed.
- The final DEF and netlist of every level and ECO, the top's two rounds
  and the dry run included (26 files), are byte for byte the working
  build's.
- Every own check passed. ``check-shift-idle-before`` fails release 1.1's
  netlists, as it is meant to.
- The clone lay outside the folder that holds the locked limits, so each
  run's lock check was not applicable there. ``signoff lock`` and
  ``signoff run --only lock`` of all ten configurations and their limits
  files, on the same files in the working tree, all passed.

CI on a clean clone of commit 37148d3, with an empty HOME and beside the
release run, passed its 20 steps in 17 min 30 s. The commits after
37148d3 change only documents and records.
