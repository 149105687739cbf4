r35: the Release 1.5 run
========================

``make signoff THREADS=8 SIGNOFF_JOBS=14`` ran once, without a break, on
a clean clone of commit d4d9b15 beside the working checkout, with an
empty build folder. It started at 04:26:30 and ended with exit code 0
after 261 minutes 41 seconds. The commits after d4d9b15 change only
documents and records. Sign-off ran with 14 cores in place of 8; the
layout steps kept 8 threads, and no other job ran beside it.

Commit d4d9b15 makes each settle ECO target build the design description
that its sign-off configuration reads. On commit 8682bc6, a clean
clone's ``make signoff`` stopped at the first settle ECO run, which found
no ``build/settle_eco/designs/ssc_top.json``: every other step before it
had passed.

It rebuilt both levels of the 943 ps product, both ECOs of each, both
levels of the 1.20 GHz spare base from synthesis, the metal-only ECO of
each, release 1.5's RTL and benches and the three settle ECO tops, and
ran all thirteen whole sign-off runs under ``--release``:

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
   SIGNOFF PASS ssc_top_settle_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ssc_top_1200_settle_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ssc_top_1200_metal_settle_eco: 31 passed; not applicable: antenna, rebuilt, faults

The top's one-spare dry run of the metal-only ECO gave its ``--only``
verdict, SIGNOFF PARTIAL with 4 passed (frozen, equiv, slack, routing),
as in r32 and r33; it is a trial, not a configuration. All 181 figures
of runs/signoff.csv, the thirteen configurations' recorded figures, came
out equal at six significant digits, compared with each run's
report.json.

The settle ECO stage in the run:

::

   943 ps top:      one new NAND2x1_ASAP7_75t_L where 53 fill and decap cells were; nets changed 4
                    route: overflow 0.0 violations 0; held nets 29969, with other wiring 0
   spare base top:  spares used 2: spare_32_g2 spare_32_g4; nets changed 5, in three rounds
                    route: overflow 0.0 violations 0; held nets 32524, with other wiring 0
   metal ECO top:   spares used 2: spare_32_g2 spare_32_g4; nets changed 5, in three rounds
                    route: overflow 0.0 violations 0; held nets 32536, with other wiring 0

Own checks and hand-off sets:

- the checks of releases 1.0 to 1.4.1 as in r32 and r33, with
  ``check-shift-idle-before`` failing release 1.1's netlists on the
  macros alone, as it must;
- ``check-metal-eco`` passed, its endpoint comparisons among them. The
  top's passes, at SS with the base's port budget reference registers:

::

   ssc_slice at SS: 11975 through no changed net, largest move -1.08 ps; 1611 reached by the edit
   ssc_slice at FF: 11975 through no changed net, largest move +0.36 ps
   ssc_top at SS:   14225 through no changed net, largest move -1.81 ps
                    (u_input.g_entry[0].stored_q[420]$_DFF_P_/D), limit 2.0 ps; 127 reached by the edit
   ssc_top at FF:   14248 through no changed net, largest move +1.19 ps

- ``check-settle-eco`` passed: the 943 ps product's routed checks (flat
  timing, SLVT share, floorplan, macros idle in shift, insertion
  446.6 ps and skew 35.8 ps), the grade's on both its layouts (with the
  spares each has taken), reset and latency on release 1.5's RTL and
  benches, and the four endpoint comparisons:

::

   product at SS:     14208 through no changed net, largest move -0.66 ps; 123 reached by the edit
   product at FF:     14231 through no changed net, largest move +0.33 ps
   grade at SS:       14231 through no changed net, largest move -1.14 ps; 120 reached by the edit
   grade at FF:       14254 through no changed net, largest move +0.72 ps
   metal at SS:       14232 through no changed net, largest move -0.83 ps; 120 reached by the edit
   metal at FF:       14255 through no changed net, largest move +0.42 ps
   metal_base at SS:  14105 through no changed net, largest move -1.81 ps; 247 reached by the edits
   metal_base at FF:  14128 through no changed net, largest move +1.19 ps

- the four-state check and the reset runs;
- all eight hand-off sets and their checks.

CI (``.ci/run`` on a clean clone of d4d9b15 with an empty HOME, after
this run) passed its 23 steps in 1,013 s. A first start of it that also
cleared the rest of the environment found no kit and is not counted.
