r24: the Release 1.1 run
========================

The release commit is e9a9f52 (tag ``release-1.1``). ``make signoff
THREADS=8 SIGNOFF_JOBS=8`` ran on a clean clone of it, made beside the
working checkout so that the lock check reads the shared lock folder,
with an empty build folder. It rebuilt both levels and both ECOs, ran
the four whole sign-off runs under ``--release``, the own checks and
both hand-off sets, and ended with exit code 0 after 5,753 s
(96 minutes) on 15 cores, with CI and the top's DRC draws running
beside it for its first 40 minutes.

::

   SIGNOFF PASS ssc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ssc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock and record checks passed in all four. All 55 figures of
runs/signoff.csv (13 for the slice, 14 for each other configuration)
came out equal to the recorded value at the file's six significant
digits, so the build from committed files repeats r22 and r23 exactly.
IR drop read 0.45% in both slices, 1.82% at the top before and after the
ECO (1.81% and 1.82% in release 1.0). Excerpts are in signoff/reports
(``*_r24.txt``).

The own checks it ran passed with the figures of r22: flat setup
+94.6 ps and hold +9.5 ps before the ECO and +95.9 and +10.0 ps after it,
insertion 427.0 and 446.6 ps, skew 32.4 and 35.8 ps, latency,
throughput at LINES = 48 (8.000 elements a cycle), the SLVT share and
floorplan checks (every scan flop on its chain), the scan shift of the
slice and of all 36 top chains before and after the ECO, the hold-ends,
cell-kinds (24,281, 25,507, 26,598 and 26,252 standard cells; 631, 2,494,
655 and 2,616 hold cells), clock-group and setup-path reports (worst
+134.3, +102.6 and +95.9 ps after the ECO), both hand-off sets with
their checks (``PASS handoff`` for both levels of each), the four-state
check and the reset runs.

CI (``.ci/run`` on a clean clone of e9a9f52, empty HOME) passed its nine
steps in 1,073 s. ``signoff lock`` on a clone of commit 1d9b186 (release
1.0), made beside the working checkout, gave ``LOCK PASS`` (0 of 6
locked files missing or changed); that commit's own ``make signoff`` is
r21.
