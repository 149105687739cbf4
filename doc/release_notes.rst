Release notes
=============

Release 1.5
-----------

Release 1.5 mends the first error event after a core reset on all three
products: the 943 ps product and the 1.20 GHz grade's spare base and
metal-only ECO. The error sender settles for 16 cycles after a core
reset, and an event that arrived in that window was sent as status bits
alone, so ERR_INFO lost the first error's details, and a second event
merged into it. The input stage now takes no beat until the sender has
settled, so ``elem_ready`` rises at the 23rd edge after ``rst_n`` rises
instead of the seventh. Only the top changes. Each product's top takes
the change as an ECO on its signed-off database: one new gate at the
943 ps top, two spare gates as a metal-only change at the grade's two
tops (Kit update ECO note, Settle ECO). The slices, the constraints and
every earlier configuration are those of release 1.4.1. The Interface and
Integration notes now name the product where the products differ, state
the power-up reset rule, and give the bounds that a testbench needs on
errors, STATUS and latency to L2.

Release 1.5 is signed off. In the working build of its session, rebuilt
from RTL with the committed flows, each new top's configuration ran whole
with ``--record``, and then all thirteen configurations ran under
``--release`` (r34). The release run is one ``make signoff`` of a clean
clone of commit d4d9b15 with an empty build folder (r35): all thirteen
configurations gave SIGNOFF PASS under ``--release``, every own check
and all eight hand-off sets passed, and the 181 sign-off figures equal
those recorded in r34. Commit d4d9b15 makes ``make settle-eco`` build the
design descriptions that the three new configurations read. CI passed
its 23 steps in 16 minutes 53 seconds on a clean clone of commit d4d9b15.

What changed
~~~~~~~~~~~~

- ``eco/error_settle.patch``: ``ssc_handshake_send`` gets a ``settled``
  output, and the top gates the input stage's accept enable with the
  error sender's. The patch applies to copies of release 1.2's and
  release 1.4's RTL.
- The bench patches add the error cases after a core reset to the run
  ``reset_core`` (``reset_error``): one and two error beats at each delay
  from the first ready cycle, the four error registers exact. They fail
  at delays 0 to 12 without the RTL patch (r34).
- Three new layouts and configurations: ``ssc_top_settle_eco``,
  ``ssc_top_1200_settle_eco`` and ``ssc_top_1200_metal_settle_eco``, with
  their own checks (``make check-settle-eco``) and hand-off sets.
- Interface note: the power-up reset rule, how edges are counted, the
  ``DRAIN_TIMEOUT`` transfer after a core reset, the products named for
  ``DRAIN_TIMEOUT`` of 0 and for LOST, and bounds on STATUS, error events,
  ``apb_irq``, an empty flush and a lone line's latency to L2, each from
  a reading of the RTL and measured in simulation.

Figures against release 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures of the tops, setup at SS and hold at FF, and the largest
endpoint move at SS through no changed net against the layout that each
ECO starts from (r33, r34).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.4.1
     - 1.5
     - Target
   * - 943 ps top setup, hold
     - +108.9, +9.5 ps
     - +108.9, +9.5 ps
     - at least 0
   * - 943 ps top cells added, nets routed again
     - --
     - 1, 4
     - at most 1, 4
   * - Spare base top setup, hold
     - +16.7, +8.4 ps
     - +16.7, +8.4 ps
     - at least 0
   * - Metal-only ECO top setup, hold
     - +17.6, +8.4 ps
     - +16.5, +8.4 ps
     - at least 0
   * - Spares left at the top, spare base / metal-only ECO
     - 514 / 501
     - 512 / 499
     - --
   * - Endpoint move, 943 ps top / spare base / metal-only ECO
     - --
     - -0.66 / -1.14 / -0.83 ps
     - within 2 ps at the grade
   * - Endpoint move, metal-only ECO against the spare base
     - -1.81 ps
     - -1.81 ps
     - within 2 ps

Flat timing, clock insertion and skew, SLVT share and the shift of all 36
chains give the figures of release 1.4.1 on all three products (r34).

What is open
~~~~~~~~~~~~

signoff/pending is empty. After a core reset a flush can end two cycles
before ``elem_ready`` rises, as the Interface note now says, and the
bench drives no handshake fast enough to check that edge. The metal-only
ECO stage compares only the held nets' wiring with the base's, so new
upper wiring on a changed net is caught by sign-off's frozen check alone
(r34). The weaknesses that release 1.4.1 listed stay.

Release 1.4.1
-------------

Release 1.4.1 closes the one own check that release 1.4 missed, the
comparison of endpoint slack between the 1.20 GHz spare base and its
metal-only ECO at the top, and brings the README and the run records into
a shorter form. The RTL, the constraints, both grades' base layouts, the
943 ps grade's ECOs, the slice's metal-only ECO and every sign-off
configuration are those of release 1.4. Only the top's metal-only ECO is
routed again.

Release 1.4.1 is signed off. Its release run, one ``make signoff`` of
commit 37148d3 on a clean clone with an empty build folder (r33), took
178 minutes 10 seconds with ``THREADS=8`` and ``SIGNOFF_JOBS=14`` and
ended with exit code 0. All ten configurations gave SIGNOFF PASS under
``--release``, all five hand-off sets and every own check passed, 137 of
the 139 recorded figures came out equal, and the final DEFs and netlists
are byte for byte those of the working build. The two other figures are
the top metal-only ECO's, which were recorded again. The clone lay
outside the folder of the locked limits, so its lock checks were not
applicable. ``signoff lock`` and the lock check of every configuration,
run apart on the same files, passed. CI passed its 20 steps in 17 minutes
30 seconds on commit 37148d3. The commits after it change only documents
and records.

What changed
~~~~~~~~~~~~

- ``check-metal-eco-endpoints`` times the ECO against the port budgets'
  reference registers chosen on the base, from a copy of the constraints
  that names them, and lists every endpoint whose slack depends on the
  choice under each layout's own registers too. At release 1.4 a 0.4 ps
  change of clock arrivals had picked another register and moved
  ``scan_out[32]`` and ``[33]`` by 23 ps with identical paths (r30, r33).
- The metal-only ECO stage prices every other net's change of capacitance
  after its route with the driver's delay per fF, and fails if a held
  net's wiring differs from the base's. The top is routed in three rounds,
  each later one with keep-outs beside the weak-driver nets that the rounds
  before it slowed (Kit update ECO note, Metal-only ECO). The two scan
  hops that moved 2.1 and 2.5 ps are driven straight from SDFHx1's QN, at
  6.15 ps per fF (r33).
- The README keeps the design, one picture, the targets and the status.
  The release-against-release tables moved here.
- Each run record is a file of its own in runs/, and runs/README.rst keeps
  the table and an index.

Figures against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the top's metal-only ECO changes. Sign-off figures, setup at SS and
hold at FF, and the endpoint comparison at SS (r30, r33).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.4
     - 1.4.1
     - Target
   * - Top ECO setup, hold
     - +17.7, +8.4 ps
     - +17.6, +8.4 ps
     - at least 0
   * - Top ECO wire length
     - 563,129 um
     - 563,133 um
     - --
   * - Top ECO nets routed again, cells changed
     - 29, 0
     - 29, 0
     - --, 0
   * - Largest move through no changed net, top, SS / FF
     - +23.71 / +1.07 ps
     - -1.81 / +1.19 ps
     - within 2 ps
   * - The same, slice, SS / FF
     - -1.08 / +0.36 ps
     - -1.08 / +0.36 ps
     - within 2 ps
   * - Largest port move under each layout's own reference registers, top, SS
     - +23.71 ps
     - -5.27 ps
     - listed only

The top ECO's power (409.65 mW), IR drop (1.94%) and flat figures are
unchanged.

What is open
~~~~~~~~~~~~

signoff/pending is empty. The weaknesses that release 1.4 listed stay,
among them the flat setup of +0.9 ps, the top's 514 spares against about
420 planned, and the top's dry run made after its ECO. The keep-outs rest
on an estimate of each net's delay change from its capacitance, and the
comparison, not the estimate, judges the result. One neighbour of the
final route, ``_12831_``, still sits at the estimate's 0.8 ps, and the
largest endpoint move at the top is 1.81 ps against 2 ps (r33).

Release 1.4
-----------

Release 1.4 puts spare cells into the base of the 1.20 GHz grade and then
makes a two-item change of the specification on them as a metal-only ECO
at both levels, so that a late fix needs only the masks of M1 to M4 and
V1 to V3. The base replaces release 1.3's layout of the grade at the head
and keeps its configuration names, locked limits and benches. Release
1.3's spare-free layout is built from its tag. The 943 ps grade and its
two ECOs do not change.

Release 1.4 is signed off. All ten configurations give SIGNOFF PASS
under ``--release`` in the release run of commit 49b1ca7 (r32), with one
own check missed (What is open, below). The head's 1.20 GHz grade is the
spare base, which keeps the configurations ``ssc_slice_1200`` and
``ssc_top_1200``. The figures below come from runs r29 and r30 (the build
of commit 17f996a) and r31. The release run rebuilt every level from RTL
and reproduced all 139 recorded figures and the final layouts byte for
byte. The spare cells are described in the Spare cells note and the ECO
in the Kit update ECO note (Metal-only ECO, release 1.4).

.. image:: images/ssc_top_1200_spares.png
   :width: 100%
   :alt: The top's spare base with its spare groups

The top's base with its spare groups (yellow) over the logic. The slice's
is ``doc/images/ssc_slice_1200_spares.png``, and the ECO's changed nets
and spares are in ``doc/images/ssc_slice_1200_metal_eco.png`` and
``doc/images/ssc_top_1200_metal_eco.png``.

What software sees
~~~~~~~~~~~~~~~~~~

- ``DRAIN_TIMEOUT`` of 0 turns draining by age off. A partial line then
  leaves only when it is full, when fewer than 16 lines are free, or on a
  flush. A value of 1 takes a line one cycle later than 0 did before.
- ERR_STATUS bit 2 is LOST, sticky and cleared by writing 1. It is set by
  every error event that is taken but not recorded in ERR_INFO, and it
  holds ``apb_irq``. ERR_INFO is freed only when a write leaves ERR_STATUS
  at zero, LOST included. A handler written for release 1.3 that clears
  with a fixed 0x3 now leaves LOST and the interrupt set: it must write
  back the value that it read.

What changed
~~~~~~~~~~~~

- The Spare cells note and ``flow/spares.tcl``: 28 groups of 14 cells in
  the slice and 38 at the top (18 of them without a flip-flop), placed
  after global placement by a rule on the floorplan, checked by
  ``make check-grade-spares``.
- The slice's area comes back by repairing setup with faster thresholds
  first and by leaving the x5.33 to x8 clock gates out. The top's ports
  get their buffers back after repair on the global route.
- ``eco/age_lost.patch`` (RTL), ``eco/age_lost_bench.patch`` (benches and
  reference model, with the new runs ``timeout_off`` and the LOST cases of
  ``registers``), the pipeline model's run with the timeout off, and a
  review of the RTL patch (Design review, release 1.4).
- The metal-only ECO stage ``flow/metal_eco.tcl`` with each level's edit
  in ``flow/metal_eco/``, the trial ``make metal-eco-trial``, the checks
  ``make check-metal-eco``, and the configurations
  ``ssc_slice_1200_metal_eco`` and ``ssc_top_1200_metal_eco``.
- Hand-off sets ``1200`` (with the spare lists) and ``1200_metal_eco``
  (with the spares left), and pictures of both.

Figures against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures, setup at SS and hold at FF, from r27 (release 1.3),
r29 (the spare base) and r30 (the ECO). Flat, insertion, skew, SLVT and
the endpoint comparison are the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - Figure
     - 1.3
     - Spare base
     - Metal-only ECO
     - Target
   * - Setup, slice / top / flat
     - +84.2 / +19.7 / +14.4 ps
     - +70.9 / +16.7 / +0.9 ps
     - +70.8 / +17.7 / +0.9 ps
     - at least 0
   * - Hold at FF, slice / top / flat
     - +9.7 / +5.0 / +8.1 ps
     - +8.1 / +8.4 / +8.5 ps
     - +8.1 / +8.4 / +8.5 ps
     - at least 0
   * - Clock insertion, skew (flat)
     - 489.1, 49.7 ps
     - 467.6, 61.7 ps
     - 467.6, 61.7 ps
     - 600, 100 ps
   * - Power at 1.20 GHz, slice / top with slices
     - 48.37 / 417.76 mW
     - 47.53 / 411.10 mW
     - 47.35 / 409.65 mW
     - --
   * - IR drop, slice / top
     - 0.49 / 1.98%
     - 0.49 / 1.94%
     - 0.48 / 1.94%
     - 0.8 / 2.2%
   * - Slice utilization
     - 53.92%
     - 53.61%
     - 53.61%
     - 52 to 54%
   * - SLVT, slice / top / design
     - 4.79 / 16.73 / 6.18%
     - 5.46 / 18.67 / 7.05%
     - as the base
     - 28%
   * - Standard cells, slice / top
     - 26,682 / 28,122
     - 26,789 / 29,263
     - 26,789 / 29,263
     - --
   * - Spare cells, slice / top
     - --
     - 392 (1.49%) / 514 (1.79%)
     - 390 / 501 left
     - 1 to 2%
   * - Farthest cell from a group, slice / top
     - --
     - 16.6 / 28.1 um
     - --
     - 20 / 30 um
   * - Spares used, slice / top
     - --
     - --
     - 2 / 13 (12 gates and the flip-flop)
     - --
   * - Nets routed again, slice / top
     - --
     - --
     - 8 / 29
     - --
   * - Cells added, removed, moved, resized
     - --
     - --
     - 0
     - 0
   * - Latency, throughput
     - 7 and 8 edges, 8
     - 7 and 8 edges, 8
     - 7 and 8 edges, 8
     - 8, 8
   * - Macro clock pins with an edge in shift
     - 0 of 144
     - 0 of 144
     - 0 of 144
     - 0

What is open
~~~~~~~~~~~~

- Paths through no changed net were to keep their slack within 2 ps.
  At the slice every such endpoint does (largest move 1.1 ps). At the
  top, two scan hops move by 2.1 and 2.5 ps at SS, and the func budgets
  of ``scan_out[32]`` and ``scan_out[33]`` move by +23.7 and -23.5 ps: their
  data paths are unchanged, but the register that sets the ports'
  reference arrival is another one after the ECO, with a different
  common clock path. Every slack stays positive. ``make check-metal-eco``
  fails on these, so the release run ends with exit code 2 at its last
  step, after every other step passed (r32). A route with twice the
  spacing on the changed nets moved more (r31), and was not taken. The
  row stands in signoff/pending.
- Flat setup is +0.9 ps on the element ports' paths into the dispatch
  registers, against +14.4 ps in release 1.3, while the top alone reads
  +16.7 ps. It is the thinnest margin of the design.
- The port bands' 18 spare groups have no flip-flop, and the top has 514
  spares (1.79%), over the 420 planned, for the bands' coverage.
- The method was proved on the slice's first edit under the frozen
  check. The top's one-spare dry run (``make metal-eco-dry-top``, r31) was
  made after the top's ECO rather than before it.
- The release run (``make signoff`` of commit 49b1ca7 on a clean clone,
  184 minutes 48 seconds, r32) gave SIGNOFF PASS under ``--release`` for
  all ten configurations, reproduced all 139 recorded figures and passed
  every hand-off check and every own check but the top's endpoint
  comparison above, on which it ended with exit code 2 at its last step.

Release run and CI
~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds both grades, the 943 ps grade's two ECOs and the
1.20 GHz base's metal-only ECO, all ten whole sign-off runs under
``--release``, the top's one-spare dry run, every own check and all five
hand-off sets. Release 1.4's run (r32) went through once without a break
on a clean clone of commit 49b1ca7 in 184 minutes 48 seconds, with
``THREADS=8`` and ``SIGNOFF_JOBS=14``. All ten configurations gave SIGNOFF
PASS under ``--release``, all five hand-off sets and every own check but
one passed, and all 139 recorded figures were reproduced, release 1.2's
83 among them. It ended with exit code 2 at its last step,
``make check-metal-eco``, whose endpoint comparison at the top is the
listed miss above.

The test command is ``make ci``. It first writes the inputs that its
groups share (release 1.2's patched RTL, the updated kit and the grade's
design descriptions), then runs sign-off's lock, design, bench, mutant
and coverage checks of both levels, the slice's flow through detailed
placement with its constraint, equivalence and floorplan checks, and the
early sign-off run of both levels. For release 1.2 it runs the patched
RTL's design and bench runs at both levels and the RTL idle bench. For
the 1.20 GHz grade it runs the lock and design checks of both levels and
the early sign-off run on its slice placed at 833 ps on the updated kit.
For release 1.4 it runs the metal-only ECO configurations' lock, design
and bench checks with the patched benches at both levels. That makes 20
steps in all. The grade's benches, its top's layout and everything after
placement stay out of CI, and so do the metal-only ECO's layouts, which
start from the routed base: they need the grade's routed slice and take
well over the 20 minutes CI aims at. ``make signoff`` runs them. CI
passed its 20 steps in 18 minutes 14 seconds on 15 cores on commit
49b1ca7, with an empty HOME, beside the Release 1.4 run (r32).

Targets and results as listed at release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until release 1.4 the README listed the targets with the figures below.
Figures come from the runs in runs/: r22 to r24 on commit 1c6b3b4, the
others as named, all on the RTL of commit 44daf7a (the slice's pressure
threshold from commit 75a2e96). Every figure that rests on the staging
macro's typical-only Liberty view is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 18 40 10 16

   * - Target
     - Limit
     - Measured
     - Run
     - State
   * - Core clock at SS, 0.63 V, 100 C
     - 943 ps
     - setup +152.1 ps slice, +104.0 ps top (sign-off); +94.6 ps flat
     - r23, r22
     - met at both levels and flat
   * - Hold at SS and FF
     - 8 ps uncertainty
     - +9.3 ps slice, +9.7 ps top (sign-off); +9.5 ps flat; hand-off
       models +9.5 ps slice and +10.9 ps top at FF without driving cells
     - r23, r22
     - met
   * - APB clock
     - 10 ns, asynchronous
     - crossings bounded by 943 ps, listed and checked
     - r24
     - met
   * - Scan shift
     - 10 ns, full scan
     - 4 chains a slice (1,493 and 1,494 flops), 4 at the top (1,727 to
       1,730 and 141); shift simulation of all 36 chains passes before
       and after the ECO; shift mode flat +381.2 ps setup
     - r22
     - met
   * - Port budgets
     - 425 ps ``elem_``, 380 ps ``l2_``, 5 ns ``apb_``
     - sign-off's sdc and slack checks pass; a buffer at every port
     - r24
     - met
   * - Clock insertion
     - 600 ps
     - 427.0 ps, flat over 53,048 clock pins
     - r22
     - met
   * - Clock skew across partitions
     - 100 ps
     - 32.4 ps flat
     - r22
     - met
   * - Latency to the staging write
     - 8 edges
     - 7 edges first wave, 8 second wave (``check-latency``)
     - r22
     - met
   * - CAM search and allocate
     - one cycle
     - in one cycle, within the slice's setup slack
     - r08
     - met
   * - Throughput
     - 8 elements a cycle
     - ``FIGURE elements_per_cycle 8.000``, also at LINES 48
     - r04, r22
     - met on RTL and gate level
   * - SLVT share
     - 28% of cells
     - 2.63% slice, 5.82% top, 3.00% overall
     - r22
     - met
   * - Slice utilization
     - 52 to 54%
     - 52.39% routed
     - r22
     - met
   * - Channels between slices
     - 12 um
     - 6.372 um
     - r22
     - met
   * - Static IR drop
     - 2.2% top, 0.8% slice
     - slice 0.45%, top 1.82% with the slices' power
     - r24
     - met
   * - DRC and LVS
     - no marker beyond a stock block's
     - clean at both levels, the deck on a sample of 10 um windows, and
       on two further draws of each level
     - r24
     - met
   * - Cells
     - 26,000 a slice, 16,000 top, about 224,000
     - routed standard cells 24,281 a slice and 25,507 top (219,755 in
       all); synthesis 21,997 and 15,208
     - r22
     - placed and routed; the top over its estimate by port, repair and
       hold cells
   * - Kit update ECO
     - no withdrawn cell, every target at +10% wire capacitance
     - 0 withdrawn cells at both levels; setup +144.4 ps slice,
       +108.9 ps top, +95.9 ps flat; hold +9.8, +9.5 ps and +10.0 ps;
       insertion 446.6 ps, skew 35.8 ps; utilization 52.83%
     - r23, r22
     - met
   * - Staging macros idle in shift (release 1.2)
     - no macro clock edge, enables low in shift; macros work from the
       first capture edge; every target kept
     - 0 of 144 macro clock pins toggle in the shift of all 36 chains
       (144 of 144 in release 1.1); capture check and RTL bench pass;
       setup +143.9 ps slice, +108.9 ps top, +95.7 ps flat; hold +9.8,
       +9.5 and +10.0 ps; shift timed at both levels with nothing
       unclocked; power within 0.03%
     - r25
     - met
   * - 1.20 GHz grade (release 1.3)
     - 833 ps at SS, every other target as above, same outlines and top
       pins
     - setup +84.2 ps slice, +19.7 ps top, +14.4 ps flat; hold +9.7,
       +5.0, +8.1 ps; insertion 489.1 ps, skew 49.7 ps; utilization
       53.92%; IR 0.49 and 1.98%; SLVT 6.18%; 0 top and slice pins moved;
       idle shift, reset, latency, throughput pass
     - r27
     - met, both configurations SIGNOFF PASS
   * - Spare base and metal-only ECO (release 1.4)
     - 1 to 2% spares within 20 / 30 um, every target above; ECO on M1 to
       M4 and V1 to V3 only
     - base: 392 / 514 spares (1.49 / 1.79%), 16.6 / 28.1 um, setup
       +70.9 / +16.7 / +0.9 ps, utilization 53.61%; ECO: 2 / 13 spares,
       0 cells added or moved, V4 and M5 up unchanged, setup +70.8 /
       +17.7 / +0.9 ps
     - r29, r30, r32
     - met but for the top's endpoint comparison (pending); all four
       configurations SIGNOFF PASS under ``--release`` in r32

The ``cells`` figure of the locked limits (52,000 a slice, 32,000 at the
top) is a ceiling at twice the requirements' estimates, not the planned
size, and against those estimates the slice synthesizes to 21,997 cells
and the top to 15,208 (26,000 and 16,000 estimated).

Work closed up to release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Specification, interface note, integration notes, constraints note,
  model-checking note and design review table (doc/).
- RTL of both levels, the reference model, both testbenches and the two
  Murphi models. Every bench run passes, and the mutant and coverage
  checks pass at both levels.
- Both levels synthesized at full size, placed on their designed
  floorplans, scan-stitched, clock-tree built and routed to GDS, with
  flat timing, clock insertion and skew, latency, scan shift, SLVT share
  and floorplan checks of the project's own.
- The kit update ECO of both levels on their signed-off databases (Kit
  update ECO note), its own sign-off configurations, and the own checks
  on its final files (``make check-eco``).
- The hand-off views before and after the ECO (sets ``frozen`` and
  ``eco``, Hand-off views note), which pass ``make check-handoff`` and
  ``make check-handoff-eco``.
- Release 1.1: scan chains stitched by clock gate and ordered by clock
  leaf, the top's gated groups balanced through their gates, hold
  repaired on the extracted wires at the top and in its ECO, the element
  ports' shared wires kept free of hold padding, and scan repeaters
  spaced by slew (r22). Also the clock-group and setup-path reports, and
  routed and hold-cell pictures of both levels before and after this
  release (doc/images).
- Release 1.2: the staging macros idle in scan shift, as a functional ECO
  on the kit-updated databases (Kit update ECO note), with its review
  (Design review), shift constraints, sign-off configurations
  ``ssc_slice_shift_eco`` and ``ssc_top_shift_eco``, own checks (``make
  check-shift-eco``, ``make check-shift-power``), the hand-off set
  ``shift_eco`` and the picture ``doc/images/ssc_slice_shift_eco.png``
  (r25).
- Release 1.3: the 1.20 GHz grade at both levels from synthesis on the
  updated kit (``flow/grade.mk``), with its constraints and derived slice
  budgets (Constraints note), configurations ``ssc_slice_1200`` and
  ``ssc_top_1200`` (SIGNOFF PASS, recorded), own checks (``make
  check-grade``, flat timing at the top's checkpoints), pin checks
  against release 1.2, the hand-off set ``1200`` and routed pictures of
  both levels (r27).
- Release 1.4: spare cells in the 1.20 GHz base (Spare cells note,
  ``make check-grade-spares``), the specification change with its RTL
  patch, Murphi run, review, patched benches and reference model, the
  metal-only ECO of both levels (Kit update ECO note) with configurations
  ``ssc_slice_1200_metal_eco`` and ``ssc_top_1200_metal_eco`` (SIGNOFF
  PASS, recorded), ``make check-metal-eco``, hand-off sets ``1200`` with
  spare lists and ``1200_metal_eco``, and pictures (r29, r30).

Open: signoff/pending holds one row, the endpoint comparison at the top
(``check-metal-eco-endpoints``, see What is open above), the one own check
that release 1.4's run (r32) missed.

Weaknesses at release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

Weaknesses seen and not yet acted on:

- The 1.20 GHz grade's top has the least setup margin of the design:
  +16.7 ps at sign-off and +0.9 ps flat on the spare base (r29, r31),
  against +19.7 and +14.4 ps in release 1.3, on the element ports' paths
  into the dispatch registers. Its flow reads the scan inputs' hold some
  7 ps better than sign-off does, so its routed hold repair aims at
  12 ps. Flat timing at the top's placement runs with ideal clocks and is
  read without the scan port paths (r27).
- Release 1.2's ``shift`` timing clocks the macro pins as though their
  gates were open, which is pessimistic, and its top DEF is written again
  by its stage, differing from release 1.1's only in the order of group
  members, because sign-off's frozen check refuses a start that is the
  final file itself.
- The capture check of release 1.2 runs at slice level without a
  read-back, and the RTL bench models the other gates with their test
  enables held off (tests/capture, tests/idle).
- The element inputs carry 2,425 of the top's 2,494 hold cells, one delay
  cell for each entry load. Their budgets start at the register nearest
  the mean arrival with no reconvergence credit, so the 5% derates alone
  cost some 26 ps at FF. Clocking ``u_input``'s entries earlier gives the
  same picoseconds back on its paths into ``u_network`` (r22).
- On the extracted wires the top's gated groups stand +9.5 ps (SS) and
  +5.5 ps (FF) after the ungated registers they feed, as in release 1.0.
  They are balanced within 1.2 ps on the tree's placement estimate, which
  reads the free registers' larger tree 9 ps late (r22).
- The top's routed setup moves by tens of picoseconds with small changes
  of scan order or tree, always on the element ports' paths into
  ``u_dispatch``. Its setup repair aims at 150 ps to stay clear of that
  (r22).
- The ECO places fractional drives, which the flow bars elsewhere, to
  keep the slice inside its utilization band, and it routes about 80% of
  the slice's nets again. Its frozen check starts from the signed-off DEF
  less the withdrawn instances, and its synthesized netlist is the frozen
  one with the same replacements (r14 and r15).
- The top's IR report gives each slice one node, at its middle.
- The hand-off timing models carry the constraints' derates in their
  arcs and drop path exceptions with ``-to`` or ``-through`` points, and
  every corner's SPEF carries the same RC (Hand-off views note).

Release 1.3
-----------

Release 1.3 adds the 1.20 GHz speed grade: the same block with ``clk`` at
833 ps at SS, 0.63 V and 100 C, for the processor's higher bins. Both
levels are built anew from synthesis on the updated kit (no withdrawn
cell, signal-layer capacitance +10%) from release 1.2's RTL, so the
staging macros stay idle in shift. The grade keeps the 943 ps grade's
outlines and every pin of both levels, so it drops into the same slots.

The 943 ps grade, its kit update ECO and its shift ECO are unchanged:
rtl/, eco/, their scripts and their six configurations build as before,
and ``make signoff`` still reproduces their recorded figures. The grade
closed with settings and the floorplan alone, so it has no RTL change.

What changed
~~~~~~~~~~~~

- The grade's constraints (``constraints/ssc_slice_1200.sdc`` and
  ``ssc_top_1200.sdc``), with the slice's port budgets derived again from
  flat timing (Constraints note, Port budgets of the 1.20 GHz grade).
- ``flow/grade.mk`` builds the grade under ``build/g1200`` with the
  943 ps grade's stage scripts, the grade's settings and a few patches
  applied to a copy of the flow: the fixed outline, the pins copied from
  tables of release 1.2's layouts (flow/pins), later clocks for the
  dispatch registers, and setup slack kept in hand through hold repair.
- New sign-off configurations ``ssc_slice_1200`` and ``ssc_top_1200`` on
  the locked limits of the grade.
- Own checks of the grade (``make check-grade`` and the flat timing at the
  top's placement, tree and global route), a pin check against release
  1.2, and the hand-off set ``1200`` (doc/handoff.rst).
- CI adds the grade's lock and design checks at both levels and the early
  check of its slice placed at 833 ps.

Figures against the 943 ps grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures, setup at SS and hold at FF, from r25 (release 1.2,
943 ps) and r27 (release 1.3, 833 ps). Flat figures, insertion, skew,
SLVT, latency and the shift are the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 943 ps grade (1.2)
     - 1.20 GHz grade (1.3)
     - Target
   * - Core clock at SS
     - 943 ps
     - 833 ps
     - --
   * - Setup, slice / top / flat
     - +143.9 / +108.9 / +95.7 ps
     - +84.2 / +19.7 / +14.4 ps
     - at least 0
   * - Hold at FF, slice / top / flat
     - +9.8 / +9.5 / +10.0 ps
     - +9.7 / +5.0 / +8.1 ps
     - at least 0
   * - Clock insertion, skew (flat)
     - 446.6, 35.8 ps
     - 489.1, 49.7 ps
     - 600, 100 ps
   * - Latency to the staging write
     - 7 and 8 edges
     - 7 and 8 edges
     - 8 edges
   * - Throughput
     - 8.000 elements a cycle
     - 8.000 elements a cycle
     - 8
   * - Functional power, slice / top with slices
     - 44.64 / 383.53 mW
     - 48.37 / 417.76 mW
     - --
   * - IR drop, slice / top
     - 0.45 / 1.82%
     - 0.49 / 1.98%
     - 0.8 / 2.2%
   * - Slice utilization
     - 52.86%
     - 53.92%
     - 52 to 54%
   * - SLVT share, slice / top / design
     - 3.43% design
     - 4.79 / 16.73 / 6.18%
     - 28%
   * - Standard cells, slice / top
     - 26,644 / 26,252
     - 26,682 / 28,122
     - --
   * - Hold cells, slice / top
     - --
     - 717 / 3,996
     - --
   * - Macro clock pins with an edge in shift
     - 0 of 144
     - 0 of 144
     - 0
   * - Withdrawn cells
     - 0
     - 0
     - 0
   * - Top pins moved against release 1.2
     - --
     - 0 of 3,742
     - 0
   * - Slice pins moved
     - --
     - 0 of 469
     - listed

Latency is 7 edges for the first wave and 8 for the second, the CAM
searches and allocates in one cycle, and the top bench reads
``FIGURE elements_per_cycle`` 8. The shift of all 36 chains leaves all
144 macro clock pins without an edge, and the four-state reset runs
pass.

The release run (r28) was one ``make signoff`` of commit d039898 on a
clean clone: all eight configurations gave SIGNOFF PASS under
``--release``, every own check and all four hand-off sets passed, and all
111 recorded figures were reproduced, in 203 minutes.

Routed pictures of the grade as release 1.3 built it, before the spare
cells, are ``doc/images/ssc_top_1200_routed.png`` and
``doc/images/ssc_slice_1200_routed.png``.

Known weaknesses
~~~~~~~~~~~~~~~~

- The top's setup margin is the smallest of the grade (+19.7 ps at
  sign-off, +14.4 ps flat), on the element ports' paths through the
  channel compare into the dispatch registers. Their hold at FF is read
  from an input column register that the fast corner clocks well ahead of
  the dispatch, so more useful skew there costs hold padding on the same
  paths (r27).
- The top's hold at sign-off is +5.0 ps. The flow, timing both corners in
  one session, reads the scan inputs' hold some 7 ps better than sign-off
  does one corner at a time, so its routed repair aims at 12 ps.
- Flat timing at the top's placement runs with ideal clocks, and its scan
  port paths carry the placer's buffer strings until the repeaters go in
  with the tree, so that checkpoint's figure is read without them.
- The SLVT share of the top rose to 16.73% (3.4% for the whole 943 ps
  design), still well under 28%.
- The weaknesses of releases 1.1 and 1.2 stay.

Release 1.2
-----------

Release 1.2 keeps the staging macros idle in scan shift. In release 1.1
both clock gates of every staging macro took ``scan_en`` on their test
enables, so during shift all 144 macro clock pins toggled every cycle and
the macros were read and written with the shifting data. From release
1.2 each macro gate's enable, and the macro's own read and write enable,
is the port's enable ANDed with the inverted ``scan_en``, and the gates'
test enables are tied low. Every other clock gate keeps ``scan_en``.

The change was made the way a late fix is taken after sign-off: as a
functional ECO on the kit-updated, signed-off databases of release 1.1.
rtl/ and the benches stay as they were, the RTL change is
``eco/staging_idle.patch``, which ``make`` applies to a copy, and release
1.1 and 1.0 still build from their tags. The slice gains 46 cells (an
inverter, three or four ANDs and a tie-low at each of its nine macro
wrappers), placed beside the macros' clock gates with every other cell
where it was, and 84 nets were routed again. The top keeps its netlist,
placement and wires and takes the slice's new views and layout. Figures
below are from the build of commit 8f62634 (r25).

What changed
~~~~~~~~~~~~

- The staging macros see no clock edge and no enable in shift, and work
  as in function from the first edge after ``scan_en`` falls
  (Specification, Scan; Interface, Clocks and resets).
- The ``shift`` constraints of both new configurations hold the scan
  flip-flops' and the other gates' test pins at 1 and leave ``scan_en``
  free at the scan budget, so the macro pins stay clocked and the new
  path from ``scan_en`` into the macro gates is timed. Holding the port at
  1, as release 1.1 did, would stop every macro clock at its gate.
- New sign-off configurations ``ssc_slice_shift_eco`` and
  ``ssc_top_shift_eco``, with the same locked limits, the updated kit,
  release 1.2 design descriptions that name the patched RTL, and frozen
  tables with goals on the frozen figures.
- A third hand-off set, ``shift_eco`` (doc/handoff.rst).
- Own checks of the change: the idle shift of all 36 chains, which
  release 1.1's netlists fail, a capture check of five scan loads, an RTL
  bench of every macro pin against ``scan_en`` with its mutants, and two
  equivalence proofs.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures after the kit update, setup at SS and hold at FF, from
r23 (release 1.1) and r25 (release 1.2). Shift power is the project's own
estimate (``make check-shift-power``), flat at TT and 10 ns. A target
"within" a figure is held against release 1.1 after its ECO.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.1 after the ECO
     - 1.2
     - Target
   * - Setup, slice
     - +144.4 ps
     - +143.9 ps
     - within 5 ps (+139.4 ps)
   * - Setup, top
     - +108.9 ps
     - +108.9 ps
     - within 5 ps (+103.9 ps)
   * - Setup, flat (own check)
     - +95.9 ps
     - +95.7 ps
     - within 5 ps (+90.9 ps)
   * - Hold at FF, slice / top / flat
     - +9.8 / +9.5 / +10.0 ps
     - +9.8 / +9.5 / +10.0 ps
     - at least +7.8 ps
   * - Clock insertion, skew (flat)
     - 446.6, 35.8 ps
     - 446.6, 35.8 ps
     - 600, 100 ps
   * - Power, slice
     - 44.63 mW
     - 44.64 mW
     - within 0.5%
   * - Power, top with its slices
     - 383.42 mW
     - 383.53 mW
     - within 0.5%
   * - Shift power, design
     - 73.97 mW (slice 8.85)
     - 34.77 mW (slice 3.95)
     - macro clock pins' share 0
   * - Macro clock pins toggling in shift
     - 144 of 144
     - 0 of 144
     - 0
   * - Slice utilization
     - 52.83%
     - 52.86%
     - 52 to 54%
   * - IR drop, slice / top
     - 0.45 / 1.82%
     - 0.45 / 1.82%
     - 0.8 / 2.2%
   * - Standard cells, slice
     - 26,598
     - 26,644
     - --
   * - Cells added / moved / nets rerouted, slice
     - --
     - 46 / 0 / 84
     - start cells kept

Every target of the specification is met as in release 1.1, and every
target of the change is met.

Shift power, the project's own estimate from each netlist's activity in
the same shift of all 36 chains, flat at TT and 10 ns (r25):

============================ ========== ========== ==========
Shift power                  1.1 ECO    1.2        Saving
============================ ========== ========== ==========
Design                       73.97 mW   34.77 mW   39.20 mW
One slice                    8.85 mW    3.95 mW    4.90 mW
Macros, design               38.85 mW   0.00 mW    38.85 mW
Macro clock pins, design     38.74 mW   0.00 mW    38.74 mW
============================ ========== ========== ==========

The saving is 1.3% above the earlier estimate of 38.7 mW, which priced
every macro clock pin at every cycle: in release 1.1 the macros' other
pins and outputs add 0.12 mW and the clock group 0.35 mW, where the
macro gates and their output nets no longer switch. The macro's
Liberty gives its buses 6.25 mW more in both cases, which the timer
leaves out. Both figures are estimates, since the macro has a typical
view only.

The routed slice after the shift ECO, with the new cells marked, is
``doc/images/ssc_slice_shift_eco.png``.

Weaknesses
~~~~~~~~~~

- The ``shift`` timing of release 1.2 clocks the macro pins as though
  their gates were open, which is pessimistic by design.
- A pattern generator sees the macros' read data as unknown until a
  capture has written the address, since shift no longer writes them.
- The capture check runs at slice level, without a read-back through the
  macro model, and five of the eight data macros never write in its
  loads. The RTL bench checks every macro, but models the other gates
  with their test enables held off.
- The top's DEF in release 1.2 is written again by its stage and differs
  from release 1.1's only in the order of group members; sign-off's
  frozen check refuses a start that is the final file itself.
- The weaknesses of release 1.1 stay, except the shift power of the open
  macro gates, which this release removes.

Release 1.1
-----------

Release 1.1 is commit e9a9f52, tagged ``release-1.1``. It keeps the RTL,
the constraints, the outline and the pins of release 1.0 and changes the
layout only, to recover the area and power that hold padding took.
Its figures were recorded on the build of commit 1c6b3b4 (r23).
``make signoff`` on a clean clone of the release commit (run r24, 96
minutes) ended SIGNOFF PASS under the release bars at all four
configurations and passed every own check and both hand-off sets, with
all 55 recorded figures reproduced. IR drop stays at 0.45% in the slice
and 1.82% at the top, and DRC is clean in the default and two further
draws of each level's windows. Run records are named by their number in the runs table
(runs/).

What changed
~~~~~~~~~~~~

- The scan chains take the flops of one clock gate as a run, and the
  runs in order of location. A chain changes clock branch 204 times in
  all four chains of a slice and 3 times at the top. Once the clock tree
  is built, each run is ordered by its leaf buffers, latest first. Chain
  count, ports, pins and pin order are those of release 1.0; the top's
  three ``clk`` chains hold 1,727 to 1,730 flops where they held 1,728
  each.
- The top's gated ``u_input`` groups aim at the mean arrival that the
  free registers reached, and each gate is sized to bring its group
  within 1.2 ps of it on the tree's estimate.
- The top, and the top's ECO, repair hold on the extracted wires alone,
  to 15 ps on functional ends and 8 ps on scan hops, as in release 1.0.
- The element ports' loads with setup slack to spare get a buffer of
  their own, and the port nets, port buffers and the nets to the
  setup-critical loads are held through every hold repair.
- Setup repair aims at 120 ps in the slice and 150 ps at the top.
- Scan repeaters drive up to 150 um (100 um from a slice's scan output).

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures (setup at SS, hold at FF), from r20 for release 1.0 and
r23 for release 1.1, and cells from ``make cell-kinds`` (r19 and r22).

============================ ============ ============ ============ ============
Figure                       1.0          1.1          1.0 ECO      1.1 ECO
============================ ============ ============ ============ ============
Setup, slice                 +134.8 ps    +152.1 ps    +71.5 ps     +144.4 ps
Setup, top                   +91.3 ps     +104.0 ps    +70.1 ps     +108.9 ps
Setup, flat (own check)      +76.5 ps     +94.6 ps     +58.5 ps     +95.9 ps
Hold, slice                  +7.8 ps      +9.3 ps      +7.8 ps      +9.8 ps
Hold, top                    +8.8 ps      +9.7 ps      +8.5 ps      +9.5 ps
Hold cells, slice            2,553        631          2,976        655
Hold cells, top              6,728        2,494        7,359        2,616
Standard cells, slice        26,129       24,281       28,828       26,598
Standard cells, top          29,900       25,507       30,852       26,252
Scan repeaters, top          201          136          201          136
Power, slice                 44.31 mW     44.47 mW     44.47 mW     44.63 mW
Power, top and slices        379.29 mW    380.36 mW    381.98 mW    383.42 mW
Clock insertion (flat)       420.4 ps     427.0 ps     433.3 ps     446.6 ps
Skew (flat)                  34.7 ps      32.4 ps      35.0 ps      35.8 ps
Slice utilization            53.18%       52.39%       53.79%       52.83%
============================ ============ ============ ============ ============

Every other target of release 1.0 is met as before (runs r22 to r24).
The slice's power rises by 0.4% although it holds 1,848 fewer cells and
2.2% less cell area; we have not broken that difference down by cell.

.. image:: images/ssc_top_routed.png
   :width: 100%
   :alt: The routed top of release 1.1

The routed top of release 1.1, before the kit update ECO: eight slices in
two rows around the spine, the input column on the west edge, and the
clock trunk (yellow) up the input column and along the spine to the
slices. The routed slice is ``doc/images/ssc_slice_routed.png``, and the
hold cells of each level in releases 1.0 and 1.1 are in
``doc/images/ssc_slice_hold_1.0.png``, ``ssc_slice_hold_1.1.png``,
``ssc_top_hold_1.0.png`` and ``ssc_top_hold_1.1.png``.

Weaknesses
~~~~~~~~~~

- The element inputs carry 2,425 of the top's 2,494 hold cells, one delay
  cell for each entry load, as their budgets start at the mean arrival
  with full derates on both clock paths. Clocking the entries earlier
  moves the same picoseconds onto ``u_input``'s paths into ``u_network``
  (r22).
- On the extracted wires the top's gated groups still stand +9.5 ps (SS)
  and +5.5 ps (FF) after the ungated registers that they feed (r22).
- The top's routed setup moves by tens of picoseconds with small layout
  changes, always on the element ports' paths into ``u_dispatch``.
- The weaknesses of release 1.0 below stay, except the 201 scan
  repeaters and the share of hold cells, which this release reduced.

Release 1.0
-----------

Release 1.0 is the block as integration receives it: the kit update
ECO's design at both levels, ``ssc_slice`` and ``ssc_top``, with the
views from before the ECO kept for comparison. It is commit 1d9b186,
tagged ``release-1.0``. ``make signoff`` on a clean clone of that commit
(run r21, 104 minutes) rebuilt both levels and both ECOs, ended SIGNOFF
PASS under the release bars at all four configurations and passed every
own check and both hand-off sets, with every recorded figure reproduced.
Run records are named by their number in the runs table (runs/).

The design
~~~~~~~~~~

Maulstick-SSC is the scatter-store coalescer of one core. It takes
indexed vector stores from the vector unit, up to eight elements a
cycle, sorts them by L2 bank channel through a three-stage network,
merges the elements that fall in one 64-byte line, and writes each staged
line to its bank as two masked 256-bit beats. The top level holds the
input registers, the network, the credit counters, the APB slave and the
flush logic, and eight copies of the hardened partition ``ssc_slice``,
one for each channel. Each slice holds 64 staging lines in nine
``fakeregfile_64x64`` macros, a 64-entry line-address CAM in flops, the
merge stage and the drain engine. The design is built on ASAP7 at 943 ps
at the slow corner.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are sign-off's, on the ECO'd design unless the row says
otherwise. Figures that rest on the staging macro's typical-only view
are estimates.

================================= ========================== ====================================== ======
Target                            Limit                      Measured                               Run
================================= ========================== ====================================== ======
Core clock at SS, 0.63 V, 100 C   943 ps                     setup +71.5 ps slice, +70.1 ps top,    r14,
                                                             +58.5 ps flat                          r18
Hold at FF                        8 ps uncertainty           +7.8 ps slice, +8.5 ps top, +8.2 ps    r14,
                                                             flat                                   r18
APB clock                         10 ns, asynchronous        every crossing listed and checked      r20
Scan shift                        10 ns, full scan           36 chains, 53,117 scan flops, shift    r20
                                                             simulation of every chain passes
Port budgets                      425 ps ``elem_``,          sign-off's sdc and slack checks pass   r20
                                  380 ps ``l2_``,
                                  5 ns ``apb_``
Clock insertion                   600 ps                     433.3 ps flat                          r18
Skew across partitions            100 ps                     35.0 ps flat                           r18
Latency to the staging write      8 cycles                   7 edges first wave, 8 second wave      r09
CAM search and allocation         one cycle                  in one cycle                           r08
Throughput                        8 elements a cycle         8.000, also at 48 lines                r09
SLVT share                        28% of cells               1.80% overall                          r18
Slice utilization                 53% (52 to 54%)            53.79%                                 r14
Channels between partitions       12 um                      6.372 um                               r13
Static IR drop                    3% a rail (2.2% top,       0.45% slice, 1.82% top                 r14,
                                  0.8% slice in the limits)                                         r15
DRC and LVS                       no marker beyond a stock   clean at both levels in the windows    r20
                                  block's                    sampled
Withdrawn cells after the ECO     none                       none at either level                   r14,
                                                                                                    r15
================================= ========================== ====================================== ======

The same targets were met before the ECO: setup +134.8 ps slice and
+91.3 ps top, hold +7.8 ps and +8.8 ps (r11, r18).

The kit update ECO
~~~~~~~~~~~~~~~~~~

The kit withdraws every two-input XOR and XNOR cell and the lowest drive
of each AO and OA family, and raises the capacitance of every signal
layer by 10%. The ECO replaces each withdrawn instance in place on the
signed-off database (the Kit update ECO note):

- AO and OA cells of drive x1 with a whole drive or a wider family with
  tied inputs
- XOR2 with AOI21xp5 and NOR2xp33, XNOR2 with OAI21xp5 and NAND2xp33
- AO33, OA33, OA211, OA21 and OA22 with their AOI or OAI form and an INVx2

It replaced 7,373 instances in each slice and 4,355 at the top, then
repaired timing on the raised wire values and routed the changed nets
again. The margins it took:

==================== ================= ================= =========
Figure               Before the ECO    After the ECO     Runs
==================== ================= ================= =========
Setup, slice         +134.8 ps         +71.5 ps          r11, r14
Setup, top           +91.3 ps          +70.1 ps          r18
Setup, flat          +76.5 ps          +58.5 ps          r18
Hold, slice          +7.8 ps           +7.8 ps           r11, r14
Hold, top            +8.8 ps           +8.5 ps           r18
Cells, slice         26,129            28,828            r19
Cells, top           29,900            30,852            r19
Slice utilization    53.18%            53.79%            r08, r14
IR drop, top         1.81%             1.82%             r13, r15
==================== ================= ================= =========

Hand-off
~~~~~~~~

``make handoff`` and ``make handoff-eco`` write the sets ``frozen`` and
``eco`` of both levels: GDS, LEF, Liberty and SPEF at SS, TT and FF, the
netlist, the SDC of each mode and the pin order, with a manifest of each
file's size and sha256. The Hand-off views note gives what each view is,
the assumptions at the ports and the differences between the sets.

Weaknesses and open items
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing is open in signoff/pending. These weaknesses stay:

- During scan shift the staging macros' clock gates are held open, with
  enables that follow the shifting data, which costs an estimated 39 mW
  at 10 ns (r19).
- The layout run takes the setup checks off the scan ports, so the top's
  scan nets carry 201 repeaters placed by the flow (r19).
- Hold cells are 22.5% of the top's cells, most of them on scan hops
  between clock-gated groups and on the ``elem_`` input paths (r19).
- The ECO places fractional drives, which the flow bars elsewhere, and
  routes about 80% of the slice's nets again. Its frozen check starts
  from the signed-off DEF less the withdrawn instances, and its
  synthesized netlist is the frozen one with the same replacements.
- The top's IR report gives each slice one node, at its middle.
- The hand-off models carry the constraints' derates in their arcs and
  drop path exceptions with ``-to`` or ``-through`` points, and every
  corner's SPEF carries the same RC.
- The staging macro has a typical view only, so every figure that rests
  on it is an estimate.
- The top's mutant check passes with survivors in a node of slice 2's
  free-pair tree, the configuration receiver's acknowledge term and the
  flush marker's wave wait, which change no output at the ports (r12).

Sign-off checks that were not applicable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ====================================== ============================================
Check            Configurations                         Reason
================ ====================================== ============================================
``frozen``       ``ssc_slice``, ``ssc_top``             nothing is frozen before the ECO; the ECO
                                                        configurations freeze ports, pins, pin order
                                                        and outline
``antenna``      all four                               the kit has no antenna rules
``rebuilt``      all four                               no view is committed to the repository
``levels``       ``ssc_slice``, ``ssc_slice_eco``       the slice holds no hardened block
``faults``       all four                               the project lists no fault of its own
``lock``         a checkout without the shared lock     nothing to compare; it passes in the
                 folder beside it                       recorded runs
================ ====================================== ============================================

Building earlier releases
-------------------------

The head is release 1.5. Its release run was made on commit d4d9b15
(r35), and the commits after it change only documents and records. The
tag ``release-1.5`` marks commit 2ef7868, which records release 1.5's
sign-off in the working build (r34); on a clean clone of that commit
``make signoff`` stops at the first settle ECO run, for want of the
design description that commit d4d9b15 makes it build. Release 1.4.1's
release run was made on commit 37148d3 (r33) and release 1.4's on commit
49b1ca7 (r32), whose last step, the top's endpoint comparison, failed;
their tags, ``release-1.4.1`` (commit 31f8a5a) and ``release-1.4``
(commit 3c5c401), mark the commits that record those runs. Releases 1.3,
1.2, 1.1 and 1.0 stay buildable from their tags. ``git clone`` the project beside the
lock folder, check out ``release-1.3`` (commit cd8be7c), ``release-1.2``
(commit 16399af), ``release-1.1`` (commit e9a9f52) or ``release-1.0``
(commit 1d9b186) and run ``make signoff``. Release 1.2's RTL is release
1.1's with the patch in eco/, and its make rebuilds release 1.1's
databases unchanged on the way.

Note that the lock gained the two limits files of the 1.20 GHz grade
(``signoff/ssc_slice_1200.limits.toml`` and
``signoff/ssc_top_1200.limits.toml``), so a clone of an earlier release
fails its lock check for want of them. That is expected, because an
earlier release is judged against the lock of its own time.

RTL freeze
----------

The RTL is frozen at commit 44daf7a, the last commit that changed rtl/.
The runs of r08 to r13 call for layout changes only. From here an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The frozen outline is the slice's 120.204 x 103.14 um die at
53.18% utilization and the top's 527.148 x 267.300 um die (Specification,
Floorplan). The top's die grew from 260.820 um in r13 for the port bands
of the L2 buffers, a layout change.

Repository layout
-----------------

- ``rtl/`` the RTL, one module per file, ``tb/`` the benches and
  simulation models, and ``model/`` the reference model and the ordering
  models.
- ``constraints/`` the SDC of each level and grade, and ``flow/`` the
  layout scripts and settings, with the 1.20 GHz grade's patches in
  ``flow/grade/``, its pin tables in ``flow/pins/`` and the metal-only
  ECO's edits in ``flow/metal_eco/``.
- ``tools/`` the tool layer (Tools).
- ``eco/`` the RTL patch of release 1.2's shift ECO and release 1.4's RTL
  and bench patches.
- ``signoff/`` the sign-off configurations, limits, pending list and
  report excerpts, ``designs/`` the design descriptions, and ``tests/``
  the project's own checks and case lists.
- ``doc/`` the specification and notes, and ``runs/`` the run table and
  records.
