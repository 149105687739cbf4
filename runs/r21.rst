r21: the Release 1.0 run
========================

The release commit is 1d9b186 (tag ``release-1.0``). ``make signoff
THREADS=8 SIGNOFF_JOBS=8`` ran on a clean clone of it, made beside the
working checkout so that the lock check reads the shared lock folder,
with an empty build folder. It rebuilt both levels and both ECOs, ran
the four whole sign-off runs under ``--release``, the own checks and
both hand-off sets, and ended with exit code 0 after 6,249 s (104
minutes) on 15 cores, with CI running beside it for its first 17
minutes.

::

   SIGNOFF PASS ssc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ssc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock and record checks passed in all four. Every figure of
runs/signoff.csv (13 for the slice, 14 for each other configuration)
came out equal to the recorded value at the file's six significant
digits, among them setup +134.8, +91.3, +71.5 and +70.1 ps, hold +7.8,
+8.8, +7.8 and +8.5 ps, and IR drop 0.45%, 1.81%, 0.45% and 1.82%. So
the build from committed files repeats r18 to r20 exactly, and no stage
depends on anything left out of the commit.

The own checks it ran passed with the figures of r18: flat setup
+76.5 ps and hold +8.2 ps before the ECO and +58.5 and +8.2 ps after it,
insertion 420.4 and 433.3 ps, skew 34.7 and 35.0 ps, latency, throughput
at LINES = 48 (8.000 elements a cycle), the SLVT share and floorplan
checks, the scan shift of the slice and of all 36 top chains before and
after the ECO, the hold-ends and cell-kinds reports (26,129, 29,900,
28,828 and 30,852 standard cells), both hand-off sets with their checks
(``PASS handoff`` for both levels of each), the four-state check and the
reset runs. CI (``.ci/run`` on a clean clone of 1d9b186, empty HOME)
passed its nine steps in 17 min 9 s.
