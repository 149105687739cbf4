r28: the Release 1.3 run
========================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran once, without a break, on a
clean clone of commit d039898 beside the working checkout, with an empty
build folder. It started at 16:52 and ended with exit code 0 after 203
minutes 29 seconds. The commits after d039898 change only documents and
records. It rebuilt both levels of the 943 ps grade, both ECOs of each,
and both levels of the 1.20 GHz grade from synthesis, and it ran all
eight whole sign-off runs under ``--release``:

::

   SIGNOFF PASS ssc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ssc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ssc_slice_shift_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top_shift_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ssc_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All 111 figures of runs/signoff.csv came out equal at six significant
digits, release 1.2's 83 among them. The grade's final DEFs and netlists
were byte for byte those of the working build (r27).

Every own check passed:

- the checks of releases 1.0 to 1.2 as in r26, with
  ``check-shift-idle-before`` failing release 1.1's netlists on the
  macros alone, as it must;
- ``check-grade`` (flat timing, SLVT, both floorplans, insertion and
  skew, the idle shift of all 36 chains, reset, latency and pins);
- ``check-grade-pin-tables``, flat timing at the grade top's three
  checkpoints, the budget derivation, cell kinds and setup paths;
- all four hand-off sets with their checks;
- the four-state check and the reset runs.
