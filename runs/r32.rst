r32: the Release 1.4 run
========================

``make signoff THREADS=8 SIGNOFF_JOBS=14`` ran once, without a break, on
a clean clone of commit 49b1ca7 beside the working checkout, with an
empty build folder. It started at 03:14:57 and ended after 184 minutes
48 seconds with exit code 2, at its last step, ``make check-metal-eco``,
whose endpoint comparison fails at the top as in r30. Every step before
it passed. The commits after 49b1ca7 change only documents and records.
A first start on commit 3be3fdb was stopped after 40 minutes, in the
top's first whole run, once it was seen that its hand-off step would
find no list of the spares left after the ECO (commit 49b1ca7 runs that
check before the hand-off). Sign-off ran with 14 cores in place of 8;
the layout steps kept 8 threads.

It rebuilt both levels of the 943 ps grade, both ECOs of each, both
levels of the 1.20 GHz spare base from synthesis and the metal-only ECO
of each, with release 1.4's RTL synthesized, and ran all ten whole
sign-off runs under ``--release``:

::

   SIGNOFF PASS ssc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ssc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ssc_slice_shift_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top_shift_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ssc_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ssc_slice_1200_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top_1200_metal_eco: 31 passed; not applicable: antenna, rebuilt, faults

All 139 figures of runs/signoff.csv came out equal at six significant
digits, release 1.2's 83 among them, compared with each run's
report.json. The final DEFs and netlists of the spare base, of the
metal-only ECO and of the top's dry run, and the ECO's synthesized
netlists, were byte for byte those of the working build (r29 to r31).
Excerpts of the four release 1.4 runs are in signoff/reports
(``*_1200_r32.txt``, ``*_1200_metal_eco_r32.txt``).

The ECO stage in the run:

::

   ssc_slice: spares used 2: spare_27_g2 spare_27_g3; nets changed 8
              route: overflow 0.0 violations 0; cells unchanged, 8 nets routed again
   ssc_top:   spares used 12 (spare_36_g0 to g11 but g6, spare_37_g3) and spare_36_flop; nets changed 29
              route: overflow 0.0 violations 0; cells unchanged, 29 nets routed again
   dry run:   spares used 1: spare_36_g4; SIGNOFF PARTIAL, 4 passed (frozen, equiv, slack, routing)

Own checks and hand-off sets:

- the checks of releases 1.0 to 1.2 as in r28, with
  ``check-shift-idle-before`` failing release 1.1's netlists on the
  macros alone, as it must;
- ``check-grade`` (flat timing, SLVT, floorplans, insertion and skew, the
  idle shift of all 36 chains, reset, latency, pins and spares),
  ``check-grade-pin-tables``, flat timing at the grade top's three
  checkpoints, the budget derivation, cell kinds and setup paths;
- the metal-only ECO's trial, setup paths (r31's tables), the spares
  left, and all five hand-off sets with their checks, ``1200`` and
  ``1200_metal_eco`` with their spare lists;
- the four-state check and the reset runs;
- ``check-metal-eco``: flat timing (+0.9 ps setup, +8.5 ps hold), SLVT,
  both floorplans, insertion 467.6 ps and skew 61.7 ps, all 36 chains
  with the staging macros idle, the spares of both levels, reset and
  latency on release 1.4's RTL and benches, and the slice's endpoint
  comparison passed. The top's failed as in r30, and this is the run's
  only miss:

::

   ssc_top at SS: 14225 through no changed net, largest move +23.71 ps (scan_out[32]); 127 reached
   FAIL endpoints: scan_out[32] moved +23.71 ps through no changed net
   FAIL endpoints: scan_out[33] moved -23.46 ps through no changed net
   FAIL endpoints: u_apb.err_address_q[4]$_DFFE_PP_/SI moved -2.05 ps through no changed net
   FAIL endpoints: u_input.g_entry[1].stored_q[512]$_DFF_P_/SI moved -2.50 ps through no changed net
   ssc_top at FF: 14248 through no changed net, largest move +1.07 ps

CI (``.ci/run`` on a clean clone of 49b1ca7, empty HOME, beside this run)
passed its 20 steps in 1,094 s.
