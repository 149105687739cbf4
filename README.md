# Maulstick-SSC

Maulstick-SSC is the scatter-store coalescer of one core of a 64-core
HPC processor. It takes indexed vector stores from the vector unit, up to
eight elements a cycle, sorts them by L2 bank channel through a
three-stage network, merges the elements that fall in one 64-byte line,
and writes each staged line to its bank as two masked 256-bit beats. The
design is built on ASAP7 as the top level `ssc_top` and eight copies of
the hardened partition `ssc_slice`, one per channel, in two speed grades
at the slow corner: 943 ps (1.06 GHz) and 833 ps (1.20 GHz).

![Routed top](doc/images/ssc_top_routed.png)

The routed top: eight slices in two rows around the spine, the input
column on the west edge, and the clock trunk (yellow) up the input column
and along the spine to the slices. The routed slice is in
[doc/images/ssc_slice_routed.png](doc/images/ssc_slice_routed.png).

**Status: Release 1.4, signed off: all ten configurations give SIGNOFF
PASS under `--release` in the release run of commit 49b1ca7 (r32), with
one own check missed (below).** Release 1.4 puts spare cells into the base of the
1.20 GHz grade and makes a two-item change of the specification on them
as a metal-only ECO at both levels: a `DRAIN_TIMEOUT` of 0 turns draining
by age off, and ERR_STATUS gains the LOST bit (doc/release_notes.rst). The
head's 1.20 GHz grade is the spare base, which keeps the configurations
`ssc_slice_1200` and `ssc_top_1200`; release 1.3's spare-free layout is
built from the tag `release-1.3`. The 943 ps grade and its two ECOs do not
change. The figures below come from runs r29 and r30 (the build of
commit 17f996a) and r31; the release run of commit 49b1ca7 (r32) rebuilt
every level from RTL and reproduced all 139 recorded figures and the
final layouts byte for byte. Spare cells are in doc/spare_cells.rst and
the ECO in doc/eco.rst.

![Spare base of the top](doc/images/ssc_top_1200_spares.png)

The top's base with its spare groups (yellow) over the logic. The slice's
is [doc/images/ssc_slice_1200_spares.png](doc/images/ssc_slice_1200_spares.png),
and the ECO's changed nets and spares are in
[doc/images/ssc_slice_1200_metal_eco.png](doc/images/ssc_slice_1200_metal_eco.png) and
[doc/images/ssc_top_1200_metal_eco.png](doc/images/ssc_top_1200_metal_eco.png).

## Release 1.3 against the spare base and the metal-only ECO

Sign-off figures, setup at SS and hold at FF, from r27 (1.3), r29 (base)
and r30 (ECO). Flat, insertion, skew, SLVT and the endpoint comparison are
the project's own checks.

| Figure | 1.3 | Spare base | Metal-only ECO | Target |
|---|---|---|---|---|
| Setup, slice / top / flat | +84.2 / +19.7 / +14.4 ps | +70.9 / +16.7 / +0.9 ps | +70.8 / +17.7 / +0.9 ps | at least 0 |
| Hold at FF, slice / top / flat | +9.7 / +5.0 / +8.1 ps | +8.1 / +8.4 / +8.5 ps | +8.1 / +8.4 / +8.5 ps | at least 0 |
| Clock insertion, skew (flat) | 489.1, 49.7 ps | 467.6, 61.7 ps | 467.6, 61.7 ps | 600, 100 ps |
| Power at 1.20 GHz, slice / top with slices | 48.37 / 417.76 mW | 47.53 / 411.10 mW | 47.35 / 409.65 mW | -- |
| IR drop, slice / top | 0.49 / 1.98% | 0.49 / 1.94% | 0.48 / 1.94% | 0.8 / 2.2% |
| Slice utilization | 53.92% | 53.61% | 53.61% | 52 to 54% |
| SLVT, slice / top / design | 4.79 / 16.73 / 6.18% | 5.46 / 18.67 / 7.05% | as the base | 28% |
| Standard cells, slice / top | 26,682 / 28,122 | 26,789 / 29,263 | 26,789 / 29,263 | -- |
| Spare cells, slice / top | -- | 392 (1.49%) / 514 (1.79%) | 390 / 501 left | 1 to 2% |
| Farthest cell from a group, slice / top | -- | 16.6 / 28.1 um | -- | 20 / 30 um |
| Spares used, nets routed again | -- | -- | 2 and 8 / 13 (12 gates and the flip-flop) and 29 | -- |
| Cells added, removed, moved, resized | -- | -- | 0 | 0 |
| Latency, throughput | 7 and 8 edges, 8 | 7 and 8 edges, 8 | 7 and 8 edges, 8 | 8, 8 |
| Macro clock pins with an edge in shift | 0 of 144 | 0 of 144 | 0 of 144 | 0 |

Open in release 1.4:

- Endpoints through no changed net: the slice's all stay within 2 ps
  (largest 1.1 ps). At the top two scan hops move 2.1 and 2.5 ps, and the
  func budgets of `scan_out[32]` and `scan_out[33]` move by about 23 ps in
  opposite directions, because another register sets the ports' reference
  arrival after the ECO. `make check-metal-eco` fails on these, so the
  release run ends with exit code 2 at its last step, after every other
  step passed (r32). A route with twice the spacing on the changed nets
  moved more (r31). The row stands in signoff/pending.
- Flat setup is +0.9 ps, on the element ports' paths into the dispatch
  registers, the thinnest margin of the design.
- The top's port bands have spare groups without a flip-flop, and the top
  carries 514 spares (1.79%) rather than about 420, for the bands.
- The top's one-spare dry run (`make metal-eco-dry-top`, r31) was made
  after the top's ECO rather than before it; the method had been proved
  on the slice's first edit first.

## The 943 ps grade against the 1.20 GHz grade

Sign-off figures, setup at SS and hold at FF, from runs r25 (release 1.2,
943 ps) and r27 (release 1.3, 833 ps). Flat figures, insertion, skew,
SLVT, latency and the shift are the project's own checks.

| Figure | 943 ps grade (1.2) | 1.20 GHz grade (1.3) | Target |
|---|---|---|---|
| Core clock at SS | 943 ps | 833 ps | -- |
| Setup, slice / top / flat | +143.9 / +108.9 / +95.7 ps | +84.2 / +19.7 / +14.4 ps | at least 0 |
| Hold at FF, slice / top / flat | +9.8 / +9.5 / +10.0 ps | +9.7 / +5.0 / +8.1 ps | at least 0 |
| Clock insertion, skew (flat) | 446.6, 35.8 ps | 489.1, 49.7 ps | 600, 100 ps |
| Latency to the staging write | 7 and 8 edges | 7 and 8 edges | 8 edges |
| Throughput | 8.000 elements a cycle | 8.000 elements a cycle | 8 |
| Functional power, slice / top with slices | 44.64 / 383.53 mW | 48.37 / 417.76 mW | -- |
| IR drop, slice / top | 0.45 / 1.82% | 0.49 / 1.98% | 0.8 / 2.2% |
| Slice utilization | 52.86% | 53.92% | 52 to 54% |
| SLVT share, slice / top / design | 3.43% design | 4.79 / 16.73 / 6.18% | 28% |
| Standard cells, slice / top | 26,644 / 26,252 | 26,682 / 28,122 | -- |
| Hold cells, slice / top | -- | 717 / 3,996 | -- |
| Macro clock pins with an edge in shift | 0 of 144 | 0 of 144 | 0 |
| Withdrawn cells | 0 | 0 | 0 |
| Top pins moved against release 1.2 | -- | 0 of 3,742 | 0 |
| Slice pins moved | -- | 0 of 469 | listed |

## Release 1.2 against Release 1.1

Sign-off figures after the kit update, setup at SS and hold at FF, from
runs r23 (1.1) and r25 (1.2). Shift power is the project's own estimate
(`make check-shift-power`), flat at TT and 10 ns.

| Figure | 1.1 after the ECO | 1.2 | Target |
|---|---|---|---|
| Setup, slice | +144.4 ps | +143.9 ps | within 5 ps |
| Setup, top | +108.9 ps | +108.9 ps | within 5 ps |
| Setup, flat (own check) | +95.9 ps | +95.7 ps | within 5 ps |
| Hold at FF, slice / top / flat | +9.8 / +9.5 / +10.0 ps | +9.8 / +9.5 / +10.0 ps | at least +7.8 ps |
| Clock insertion, skew (flat) | 446.6, 35.8 ps | 446.6, 35.8 ps | 600, 100 ps |
| Power, slice | 44.63 mW | 44.64 mW | within 0.5% |
| Power, top with its slices | 383.42 mW | 383.53 mW | within 0.5% |
| Shift power, design | 73.97 mW (slice 8.85) | 34.77 mW (slice 3.95) | macro clock pins' share 0 |
| Macro clock pins toggling in shift | 144 of 144 | 0 of 144 | 0 |
| Slice utilization | 52.83% | 52.86% | 52 to 54% |
| IR drop, slice / top | 0.45 / 1.82% | 0.45 / 1.82% | 0.8 / 2.2% |
| Standard cells, slice | 26,598 | 26,644 | -- |
| Cells added / moved / nets rerouted, slice | -- | 46 / 0 / 84 | start cells kept |

Every target of the specification is met as in release 1.1, and every
target of the change is met. The `shift` timing of release 1.2 clocks the
macro pins as though their gates were open, which is pessimistic by
design, and a pattern generator must treat the macros' read data as
unknown until a capture has written the address.

## Targets and results

Figures come from the runs in [runs/](runs/README.rst): r22 to r24 on
commit 1c6b3b4, the others as named, all on the RTL of commit 44daf7a
(the slice's pressure threshold from commit 75a2e96). Every figure that
rests on the staging macro's typical-only Liberty view is an estimate.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps | setup +152.1 ps slice, +104.0 ps top (sign-off); +94.6 ps flat | r23, r22 | met at both levels and flat |
| Hold at SS and FF | 8 ps uncertainty | +9.3 ps slice, +9.7 ps top (sign-off); +9.5 ps flat; hand-off models +9.5 ps slice and +10.9 ps top at FF without driving cells | r23, r22 | met |
| APB clock | 10 ns, asynchronous | crossings bounded by 943 ps, listed and checked | r24 | met |
| Scan shift | 10 ns, full scan | 4 chains a slice (1,493 and 1,494 flops), 4 at the top (1,727 to 1,730 and 141); shift simulation of all 36 chains passes before and after the ECO; shift mode flat +381.2 ps setup | r22 | met |
| Port budgets | 425 ps `elem_`, 380 ps `l2_`, 5 ns `apb_` | sign-off's sdc and slack checks pass; a buffer at every port | r24 | met |
| Clock insertion | 600 ps | 427.0 ps, flat over 53,048 clock pins | r22 | met |
| Clock skew across partitions | 100 ps | 32.4 ps flat | r22 | met |
| Latency to the staging write | 8 edges | 7 edges first wave, 8 second wave (`check-latency`) | r22 | met |
| CAM search and allocate | one cycle | in one cycle, within the slice's setup slack | r08 | met |
| Throughput | 8 elements a cycle | `FIGURE elements_per_cycle 8.000`, also at LINES 48 | r04, r22 | met on RTL and gate level |
| SLVT share | 28% of cells | 2.63% slice, 5.82% top, 3.00% overall | r22 | met |
| Slice utilization | 52 to 54% | 52.39% routed | r22 | met |
| Channels between slices | 12 um | 6.372 um | r22 | met |
| Static IR drop | 2.2% top, 0.8% slice | slice 0.45%, top 1.82% with the slices' power | r24 | met |
| DRC and LVS | no marker beyond a stock block's | clean at both levels, the deck on a sample of 10 um windows, and on two further draws of each level | r24 | met |
| Cells | 26,000 a slice, 16,000 top, about 224,000 | routed standard cells 24,281 a slice and 25,507 top (219,755 in all); synthesis 21,997 and 15,208 | r22 | placed and routed; the top over its estimate by port, repair and hold cells |
| Kit update ECO | no withdrawn cell, every target at +10% wire capacitance | 0 withdrawn cells at both levels; setup +144.4 ps slice, +108.9 ps top, +95.9 ps flat; hold +9.8, +9.5 ps and +10.0 ps; insertion 446.6 ps, skew 35.8 ps; utilization 52.83% | r23, r22 | met |
| Staging macros idle in shift (release 1.2) | no macro clock edge, enables low in shift; macros work from the first capture edge; every target kept | 0 of 144 macro clock pins toggle in the shift of all 36 chains (144 of 144 in release 1.1); capture check and RTL bench pass; setup +143.9 ps slice, +108.9 ps top, +95.7 ps flat; hold +9.8, +9.5 and +10.0 ps; shift timed at both levels with nothing unclocked; power within 0.03% | r25 | met |
| 1.20 GHz grade (release 1.3) | 833 ps at SS, every other target as above, same outlines and top pins | setup +84.2 ps slice, +19.7 ps top, +14.4 ps flat; hold +9.7, +5.0, +8.1 ps; insertion 489.1 ps, skew 49.7 ps; utilization 53.92%; IR 0.49 and 1.98%; SLVT 6.18%; 0 top and slice pins moved; idle shift, reset, latency, throughput pass | r27 | met, both configurations SIGNOFF PASS |
| Spare base and metal-only ECO (release 1.4) | 1 to 2% spares within 20 / 30 um, every target above; ECO on M1 to M4 and V1 to V3 only | base: 392 / 514 spares (1.49 / 1.79%), 16.6 / 28.1 um, setup +70.9 / +16.7 / +0.9 ps, utilization 53.61%; ECO: 2 / 13 spares, 0 cells added or moved, V4 and M5 up unchanged, setup +70.8 / +17.7 / +0.9 ps | r29, r30, r32 | met but for the top's endpoint comparison (pending); all four configurations SIGNOFF PASS under `--release` in r32 |

## Closed and open

Closed:

- Specification, interface note, integration notes, constraints note,
  model-checking note and design review table (doc/).
- RTL of both levels, the reference model, both testbenches and the two
  Murphi models. Every bench run passes; the mutant and coverage checks
  pass at both levels.
- Both levels synthesized at full size, placed on their designed
  floorplans, scan-stitched, clock-tree built and routed to GDS, with
  flat timing, clock insertion and skew, latency, scan shift, SLVT share
  and floorplan checks of the project's own.
- The kit update ECO of both levels on their signed-off databases
  (doc/eco.rst), its own sign-off configurations, and the own checks on
  its final files (`make check-eco`).
- The hand-off views before and after the ECO (sets `frozen` and `eco`,
  doc/handoff.rst), which pass `make check-handoff` and `make
  check-handoff-eco`.
- Release 1.1: scan chains stitched by clock gate and ordered by clock
  leaf, the top's gated groups balanced through their gates, hold
  repaired on the extracted wires at the top and in its ECO, the element
  ports' shared wires kept free of hold padding, and scan repeaters
  spaced by slew (r22); the clock-group and setup-path reports, and
  routed and hold-cell pictures of both levels before and after this
  release (doc/images).
- Release 1.2: the staging macros idle in scan shift, as a functional ECO
  on the kit-updated databases (doc/eco.rst), with its review
  (doc/design_review.rst), shift constraints, sign-off configurations
  `ssc_slice_shift_eco` and `ssc_top_shift_eco`, own checks (`make
  check-shift-eco`, `make check-shift-power`), the hand-off set
  `shift_eco` and the picture doc/images/ssc_slice_shift_eco.png (r25).
- Release 1.3: the 1.20 GHz grade at both levels from synthesis on the
  updated kit (flow/grade.mk), with its constraints and derived slice
  budgets (doc/constraints.rst), configurations `ssc_slice_1200` and
  `ssc_top_1200` (SIGNOFF PASS, recorded), own checks (`make
  check-grade`, flat timing at the top's checkpoints), pin checks
  against release 1.2, the hand-off set `1200` and routed pictures of
  both levels (r27).

- Release 1.4: spare cells in the 1.20 GHz base (doc/spare_cells.rst,
  `make check-grade-spares`), the specification change with its RTL
  patch, Murphi run, review, patched benches and reference model, the
  metal-only ECO of both levels (doc/eco.rst) with configurations
  `ssc_slice_1200_metal_eco` and `ssc_top_1200_metal_eco` (SIGNOFF PASS,
  recorded), `make check-metal-eco`, hand-off sets `1200` with spare lists
  and `1200_metal_eco`, and pictures (r29, r30).

Open: signoff/pending holds one row, the endpoint comparison at the top
(`check-metal-eco-endpoints`, see the release 1.4 list above), the one
own check that release 1.4's run (r32) missed.

Weaknesses seen and not yet acted on:

- The 1.20 GHz grade's top has the least setup margin of the design:
  +16.7 ps at sign-off and +0.9 ps flat on the spare base (r29, r31),
  against +19.7 and +14.4 ps in release 1.3, on the element ports' paths
  into the dispatch registers. Its flow reads the scan
  inputs' hold some 7 ps better than sign-off does, so its routed hold
  repair aims at 12 ps. Flat timing at the top's placement runs with
  ideal clocks and is read without the scan port paths (r27).

- Release 1.2's `shift` timing clocks the macro pins as though their
  gates were open, which is pessimistic, and its top DEF is written again
  by its stage, differing from release 1.1's only in the order of group
  members, because sign-off's frozen check refuses a start that is the
  final file itself.
- The capture check of release 1.2 runs at slice level without a
  read-back, and the RTL bench models the other gates with their test
  enables held off (tests/capture, tests/idle).
- The element inputs carry 2,425 of the top's 2,494 hold cells, one delay
  cell for each entry load: their budgets start at the register nearest
  the mean arrival with no reconvergence credit, so the 5% derates alone
  cost some 26 ps at FF. Clocking `u_input`'s entries earlier gives the
  same picoseconds back on its paths into `u_network` (r22).
- On the extracted wires the top's gated groups stand +9.5 ps (SS) and
  +5.5 ps (FF) after the ungated registers they feed, as in release 1.0:
  they are balanced within 1.2 ps on the tree's placement estimate, which
  reads the free registers' larger tree 9 ps late (r22).
- The top's routed setup moves by tens of picoseconds with small changes
  of scan order or tree, always on the element ports' paths into
  `u_dispatch`; its setup repair aims at 150 ps to stay clear of that
  (r22).
- The ECO places fractional drives, which the flow bars elsewhere, to
  keep the slice inside its utilization band, and it routes about 80% of
  the slice's nets again. Its frozen check starts from the signed-off DEF
  less the withdrawn instances, and its synthesized netlist is the frozen
  one with the same replacements (runs/, r14 and r15).
- The top's IR report gives each slice one node, at its middle.
- The hand-off timing models carry the constraints' derates in their
  arcs and drop path exceptions with -to or -through points, and every
  corner's SPEF carries the same RC (doc/handoff.rst).

The `cells` figure of the locked limits (52,000 a slice, 32,000 at the
top) is a ceiling at twice the requirements' estimates, not the planned
size, and against those estimates the slice synthesizes to 21,997 cells
and the top to 15,208 (26,000 and 16,000 estimated).

## Earlier releases

The head is release 1.4, tagged `release-1.4` on the commit that records
its release run; that run was made on commit 49b1ca7, and the commits
between change only documents and records. Releases 1.3, 1.2, 1.1 and
1.0 stay buildable from their tags: `git clone` the project beside the
lock folder, `git checkout release-1.3` (commit cd8be7c), `release-1.2`
(commit 16399af), `release-1.1` (commit e9a9f52) or `release-1.0` (commit
1d9b186) and run `make signoff`. Release 1.2's RTL is release 1.1's with
the patch in eco/, and its make rebuilds release 1.1's databases
unchanged on the way. Note that the lock gained the two limits files of
the 1.20 GHz grade (`signoff/ssc_slice_1200.limits.toml` and
`signoff/ssc_top_1200.limits.toml`), so a clone of an earlier release
fails its lock check for want of them. That is expected: an earlier
release is judged against the lock of its own time.

## RTL freeze

The RTL is frozen at commit 44daf7a, the last commit that changed rtl/.
The runs of r08 to r13 call for layout changes only. From here an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The frozen outline is the slice's 120.204 x 103.14 um die at
53.18% utilization and the top's 527.148 x 267.300 um die (Specification,
Floorplan). The top's die grew from 260.820 um in r13 for the port bands
of the L2 buffers, a layout change.

## Use

    make help          # targets
    make ci            # the landing checks (also run by .ci/run)
    make final-slice   # the slice from RTL to GDS
    make final-top     # the top on the routed slice's views, to GDS
    make model         # the ordering models (needs the rumur package)
    make handoff       # hand-off views of both routed levels (HANDOFF_SET=frozen)
    make eco-slice     # the kit update ECO of the slice (eco-top for the top)
    make signoff       # every level to GDS, the ECOs, all whole sign-off runs under the release bars, the own checks
    make hold-ends     # the routed top's worst hold ends by class
    make cell-kinds    # routed cells by kind, hold cells by path
    make clock-groups  # each gated group's clock arrival against the registers it feeds
    make setup-paths   # the five worst setup paths after the ECO, each level and flat
    make shift-eco-slice shift-eco-top  # the shift ECO of release 1.2 on the kit update ECO's databases
    make check-shift-eco  # the routed checks and the checks of the change after the shift ECO
    make check-shift-power  # shift power before and after the shift ECO, flat at TT and 10 ns
    make handoff-shift-eco  # the hand-off set after the shift ECO
    make routed-pictures  # routed and hold-cell pictures of both levels into doc/images
    make grade         # the 1.20 GHz grade: both levels from synthesis to GDS under build/g1200
    make check-grade   # the grade's own checks (flat timing, SLVT, floorplans, clock, idle shift, reset, latency, pins)
    make grade-flat-placed grade-flat-cts grade-flat-groute  # flat timing at the grade top's checkpoints
    make grade-slice-budgets  # outside times at the slice pins in the grade's flat timing
    make handoff-1200  # the hand-off set of the grade, with the spare lists
    make check-grade-spares  # groups, coverage, ties and chains of the spare cells
    make metal-eco-trial  # release 1.4's edits timed on the base before the ECO
    make metal-eco     # the metal-only ECO of both levels on the 1.20 GHz base
    make metal-eco-dry-top  # one spare reconnected at the top, with a partial sign-off under the frozen check
    make metal-eco-setup-paths  # the five worst setup paths after the metal-only ECO
    make check-metal-eco  # the grade's routed checks on the ECO, endpoints, spares used, reset and latency
    make handoff-1200-metal-eco  # the hand-off set after the metal-only ECO, with the spares left

The test command is `make ci`. It first writes the inputs that its
groups share (release 1.2's patched RTL, the updated kit and the grade's
design descriptions), then runs sign-off's lock, design, bench, mutant
and coverage checks of both levels, the slice's flow through detailed
placement with its constraint, equivalence and floorplan checks, the
early sign-off run of both levels, for release 1.2 the patched RTL's
design and bench runs at both levels and the RTL idle bench, for the
1.20 GHz grade the lock and design checks of both levels and the early
sign-off run on its slice placed at 833 ps on the updated kit, and for
release 1.4 the metal-only ECO configurations' lock, design and bench
checks with the patched benches at both levels, 20 steps in all. The grade's benches, its top's layout and everything after
placement stay out of CI, and so do the metal-only ECO's layouts, which
start from the routed base: they need the grade's routed slice and take
well over the 20 minutes CI aims at. `make signoff` runs them. CI
passed its 20 steps in 18 minutes 14 seconds on 15 cores on commit
49b1ca7, with an empty HOME, beside the Release 1.4 run (r32).

`make signoff` rebuilds both grades, the 943 ps grade's two ECOs and the
1.20 GHz base's metal-only ECO, all ten whole sign-off runs under
`--release`, the top's one-spare dry run, every own check and all five
hand-off sets. Release 1.4's run (r32) went through once without a break
on a clean clone of commit 49b1ca7 in 185 minutes, with `THREADS=8` and
`SIGNOFF_JOBS=14`. All ten configurations gave SIGNOFF PASS under
`--release`, all five hand-off sets and every own check but one passed,
and all 139 recorded figures were reproduced, release 1.2's 83 among
them. It ended with exit code 2 at its last step, `make check-metal-eco`,
whose endpoint comparison at the top is the listed miss above.

The project needs the installed `signoff` command (the project's
sign-off), OpenROAD and OpenSTA for pictures and flat timing, KLayout,
Verilator, and the tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `build/` may be a link to a
folder elsewhere.

## Layout

- `rtl/` the RTL, one module per file; `tb/` the benches and simulation
  models; `model/` the reference model and the ordering models.
- `constraints/` the SDC of each level and grade; `flow/` the layout
  scripts and settings, with the 1.20 GHz grade's patches in
  `flow/grade/` and its pin tables in `flow/pins/`; `tools/` the tool
  layer; `eco/` the RTL patch of release 1.2's shift ECO and release
  1.4's RTL and bench patches; `flow/metal_eco/` the metal-only ECO's
  edits.
- `signoff/` the sign-off configurations, limits, pending list and report
  excerpts; `designs/` the design descriptions; `tests/` the project's
  own checks and case lists.
- `doc/` the specification and notes; `runs/` the run table and records.
