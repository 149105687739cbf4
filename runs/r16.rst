r16: make signoff from a clean checkout
=======================================

The first ``make signoff`` on a clean checkout (commit a6fdfc1) stopped
at the top's global route, 10.9 ps of setup under its floor. The top had
been synthesized with the slice as a black box, because its synthesis
took the slice's views only when the build folder already held them,
which it did in the builds of r13 to r15. The views are now a
prerequisite of the top's synthesis (commit 31ec953), and a clean build
then repeated the top netlist and layout of r13 exactly (same sha256 of
both levels' final netlists).

``make signoff`` on a clean checkout of commit 31ec953 took 98 minutes
and ended::

   SIGNOFF PASS ssc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ssc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS ssc_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every record check passed against runs/signoff.csv. The own checks that
it runs passed too: flat timing, SLVT share, both floorplan checks, the
clock report, latency, throughput at LINES = 48 (8.000 elements a cycle),
the scan shift of the slice and of all 36 top chains, the checks after
the ECO, both hand-off sets and their checks, the four-state check and
the reset runs. The lock check was not applicable in that checkout, which
has no shared lock folder beside it; it passes in the recorded runs.
