r26: the Release 1.2 run
========================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a clean clone of commit
1a2a174, beside the working checkout, with an empty build folder. It
rebuilt both levels and both kit update ECOs and passed their four whole
runs under ``--release`` (as in r24), then stopped at the shift ECO's
slice run after 5,235 s: ``make shift-eco-slice`` had not written the
release 1.2 design descriptions, which only ``make shift-eco-rtl`` wrote
in the working build. Commit 73f3671 added them to both shift ECO
targets. The clone was moved to that commit and the rest of the recipe,
from ``make shift-eco-slice`` on, ran in the same build in 3,371 s and
ended with exit code 0. The shift ECO's slice was byte for byte the
working build's.

::

   SIGNOFF PASS ssc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ssc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ssc_slice_shift_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top_shift_eco: 31 passed; not applicable: antenna, rebuilt, faults

All 83 figures of runs/signoff.csv came out equal at six significant
digits. The own checks of releases 1.1 and 1.2 passed, with
``check-shift-idle-before`` failing release 1.1's netlists on the macros
alone as it must, the shift power at 73.971 and 34.771 mW, and all three
hand-off sets with their checks. This is not one uninterrupted
``make signoff``: such a run of commit 73f3671 was not made.

CI (``.ci/run`` on a clean clone of f6763ed, empty HOME) passed its 13
steps in 1,046 s. Its first run, on 1a2a174, failed the two shift ECO
function steps, which found no updated kit. ``signoff lock`` on a clone
of e9a9f52 (release 1.1) gave ``LOCK PASS``.
