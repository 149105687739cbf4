r34: the first error event after a core reset, and the settle ECO
=================================================================

After a core reset ``ssc_top`` gives the error sender 16 settling cycles,
during which its ``idle`` is low. ``ssc_input`` formed ``detail_free``
from that ``idle``, so an error event that arrived while the sender
settled was marked status-only, as if an earlier event were crossing,
and a second event in the window merged into it. One ALIGN beat taken at
the first ready edge after a 16-cycle core reset left ERR_STATUS at 0x2
with ERR_INFO.VALID 0 (0x6 with LOST on release 1.4's RTL). Taking the
settling out of ``detail_free`` alone would mend the first case but not
the second, so the fix keeps the input stage from taking a beat until
the sender has settled (``eco/error_settle.patch``). ``elem_ready`` now
rises at edge 23 after ``rst_n`` rises, against edge 7 before.

**Test.** ``+test=reset_error`` in copies of both top benches (one error
beat and two back-to-back ones, at delays 0 to 24 and 300 from the first
ready cycle, the four error registers against the model):

======================================== ====================================
RTL                                      ``reset_error``
======================================== ====================================
release 1.2, as before                   FAIL at delays 0 to 12, one and two
                                         beats, seeds 1 to 3, 943 and 833 ps
release 1.4, as before                   FAIL at delays 0 to 12
release 1.2 with the patch               PASS, and every run of the list
release 1.4 with the patch               PASS, and every run of the list
======================================== ====================================

With the patch and the locked bench, ``reset_core`` and ``reset_both``
failed 8 times each on "elem_ready not high 20 cycles after the core
reset". The bench patch raises that bound to 36, the old bound plus the
16 settling cycles.

**Layout.** Only the top changes. The 943 ps product's top gets one new
NAND2 in sites freed from 53 fill and decap cells, and four nets routed
again on M2 to M4. The grade's spare base and metal-only ECO get a spare
INV and NOR2 of group 32, five nets, three rounds each. Trials that
failed and were not taken, all on the grade:

- An AO22 on ``_13100_`` (out of reset and settled): the router laid the
  net's new branch on M5 to M7, though the stage meant it to keep its
  upper wiring. The edit now reads ``_13099_``, which stays on M4 and
  below, through a NOR2. The stage did not catch this, since it checks
  only the held nets; a comparison of the V4 and upper wiring of every
  net with the base's found it.
- The same AO22 routed in rounds: ``u_network.row_payload_q[22]`` moved
  -2.27 ps at SS through no changed net, from 0.6 fF of new coupling
  between ``_13100_`` and ``net10799``, on the path from
  ``u_input.read_pointer_q``.
- On the metal-only ECO, a gate of group 37 (``_14075_`` gained M5 wiring
  and V4 vias), group 32 with the AO22 (a via of
  ``clknet_leaf_15__05350_`` moved 36 nm) and group 18 (``_10878_``,
  ``net4432``): the router moved held nets.
- The metal-only ECO's edit on the spare base with the settle edit, or
  both edits in one session: held nets moved (``_12903_``,
  ``clknet_leaf_16__05350_``; ``_05293_``, ``net15133``,
  ``scan_enable_l0_28_net``).

The edit taken: the settle edit after the metal-only ECO's, on group 32
with the INV and NOR2. Every stage: 0 router violations, 0 held nets
moved, no cell changed, V4 and M5 to M9 equal to the base's.

::

   spare base + settle   round 1  neighbours over 0.8 ps: 2
                         round 2  keep-outs 21 along 2 nets; 0
                         round 3  keep-outs 21 along 2 nets; 0
   metal-only + settle   round 1  neighbours over 0.8 ps: 2 (_09459_ +0.85, _14272_ +0.83)
                         round 2  keep-outs 20 along 2 nets; 2
                         round 3  keep-outs 45 along 4 nets; 0
   943 ps top            53 fill and decap cells removed and placed again, 4 nets

**Endpoints through no changed net** (``make check-settle-eco``):

==================================== ============== ==============
Comparison                           SS setup       FF hold
==================================== ============== ==============
943 ps top, against the shift ECO    -0.66 ps       +0.33 ps
spare base, with the edit            -1.14 ps       +0.72 ps
metal-only ECO, with the edit        -0.83 ps       +0.42 ps
metal-only ECO with the edit,        -1.81 ps       +1.19 ps
against the spare base
==================================== ============== ==============

**Sign-off.** Each new top's configuration was first run whole with
``--record``, which wrote its figures to runs/signoff.csv. The first run
of ``ssc_top_settle_eco`` failed its goals, which it had copied from the
shift ECO's top (no cell added, no net routed again), and gave 1 and 4;
the goals now bound the edit. The metal-only ECO's bench with
``reset_error`` as a run of its own failed sign-off's design check (13
runs, at most 12), so ``reset_core`` makes those cases, and the runs
lists are the bases'.

====================================== ============ ========== ============
Run (``--record``)                     Setup (SS)   Hold (FF)  Verdict
====================================== ============ ========== ============
ssc_top_settle_eco                     +108.9 ps    +9.5 ps    SIGNOFF PASS
ssc_top_1200_settle_eco                +16.7 ps     +8.4 ps    SIGNOFF PASS
ssc_top_1200_metal_settle_eco          +16.5 ps     +8.4 ps    SIGNOFF PASS
====================================== ============ ========== ============

The metal-only ECO's setup at the top falls from +17.6 to +16.5 ps under
its own port budget reference registers. Timed against the base's, no
endpoint through a net that the settle edit leaves alone moved by more
than 0.83 ps.

**Stage guard.** In a copy of the 943 ps edit that also swaps a start
cell (``_25055_``) to its SLVT twin, the settle ECO stage fails with
"settle ECO: cell _25055_ changed". A start cell only moved by the edit
is put back in its place by the legalization and is not a fault.

**Release sign-off.** This session's build was rebuilt from RTL: both
grades, the kit update, shift and metal-only ECOs with the committed
flows in 6 minutes 31 seconds (``THREADS=8``, two chains side by side),
the settle ECO after them. The steps of ``make signoff`` then ran one by
one on the inputs of commit c46e682, the own checks at a lower priority
beside the sign-off runs:

=============================== ============== ============== =======
Configuration (``--release``)   Time           Verdict        Passed
=============================== ============== ============== =======
ssc_top_settle_eco              19 min 6 s     SIGNOFF PASS   31
ssc_top_1200_settle_eco         18 min 33 s    SIGNOFF PASS   31
ssc_top_1200_metal_settle_eco   18 min 58 s    SIGNOFF PASS   31
ssc_slice                       5 min 0 s      SIGNOFF PASS   29
ssc_slice_eco                   6 min 16 s     SIGNOFF PASS   30
ssc_slice_shift_eco             6 min 32 s     SIGNOFF PASS   30
ssc_slice_1200                  4 min 58 s     SIGNOFF PASS   29
ssc_slice_1200_metal_eco        6 min 4 s      SIGNOFF PASS   30
ssc_top_shift_eco               19 min 35 s    SIGNOFF PASS   31
ssc_top_1200                    19 min 23 s    SIGNOFF PASS   30
ssc_top_1200_metal_eco          21 min 43 s    SIGNOFF PASS   31
ssc_top                         21 min 18 s    SIGNOFF PASS   30
ssc_top_eco                     20 min 31 s    SIGNOFF PASS   31
=============================== ============== ============== =======

Every own check of ``make signoff`` passed: flat timing, SLVT, floorplans,
clock reports, latency, LINES = 48, scan shift of both levels, the kit
update and shift ECO checks, the grade's checks, the metal-only ECO's
trial, dry run and checks, ``check-settle-eco``, the four-state and reset
runs, and all eight hand-off sets with their checks. The three slice
configurations that the new tops read had also run whole, without
``--release``, before the new tops: each SIGNOFF PASS. CI passed its 23
steps in 19 minutes 52 seconds on commit c55fa21, at the lowest priority
beside a sign-off run.

Not run: one ``make signoff`` of a clean clone. Its steps were run one
by one, as above, so that the new tops' sign-off came first.
