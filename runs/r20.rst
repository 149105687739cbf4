r20: release runs at all four levels
====================================

With the top's records renewed (r18), ``signoff run --release -j 8`` ran
on a clean checkout of commit 2d1bca4 beside the shared lock folder, one
whole run at a time, on the build of r18. Each ended SIGNOFF PASS, with
the lock judged and every record check within 2% of runs/signoff.csv:

=================== ========= ========== ========== ========== ============
Configuration       Checks    Setup SS   Hold FF    IR drop    Time
=================== ========= ========== ========== ========== ============
``ssc_slice``       29        +134.8 ps  +7.8 ps    0.45%      8 min 37 s
``ssc_top``         30        +91.3 ps   +8.8 ps    1.81%      34 min 50 s
``ssc_slice_eco``   30        +71.5 ps   +7.8 ps    0.45%      8 min 14 s
``ssc_top_eco``     31        +70.1 ps   +8.5 ps    1.82%      34 min 21 s
=================== ========= ========== ========== ========== ============

::

   SIGNOFF PASS ssc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ssc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO configurations' goals (setup and hold at least 0, clock latency
at most 600 ps, the slice's utilization band and both die areas) pass.
The deck ran on 36 of the slice's 143 windows and 287 of the top's
1,431, with no judged marker. The slowest checks at the top are the
mutants and the deck (about 34 minutes each, side by side); the two top
runs took longer than r13's 20 minutes because other jobs shared the
machine. Excerpts are in signoff/reports (``*_r20.txt``). Checks not
applicable: ``frozen`` before the ECO, ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no committed view), ``levels`` in the
slice (no hardened block) and ``faults`` (no project fault).
