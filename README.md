# Maulstick-SSC

Maulstick-SSC is the scatter-store coalescer of one core of a 64-core
HPC processor. It takes indexed vector stores from the vector unit, up to
eight elements a cycle, sorts them by L2 bank channel through a
three-stage network, merges the elements that fall in one 64-byte line,
and writes each staged line to its bank as two masked 256-bit beats. The
design is built on ASAP7 at 943 ps (1.06 GHz) at the slow corner, as the
top level `ssc_top` and eight copies of the hardened partition
`ssc_slice`, one per channel.

![Placed slice](doc/images/ssc_slice_placed.png)

The placed slice: the staging macros stand along the write-port edge
(south), the ingress edge faces the spine (north).

**Status: Release 1.0**, commit 1d9b186 (tag `release-1.0`). `make
signoff` on a clean clone of that commit, made beside the working
checkout so that the lock was judged (run r21, 104 minutes, 8 threads),
ended SIGNOFF PASS under `signoff run --release` for `ssc_slice`,
`ssc_top`, `ssc_slice_eco` and `ssc_top_eco`, with every own check and
both hand-off sets passing and every recorded figure reproduced. The
release notes are in doc/release_notes.rst. The figures below come from
the layout of commit 2d1bca4, which the release rebuilds exactly.

## Targets and results

Figures come from the runs in [runs/](runs/README.rst). Runs r08 to r11
were made on the flow of commit 9a906d5, r13 on the flow of commit
409b333, the ECO runs r14 and r15 on commit b07919a, and r18 to r20 on
commit 2d1bca4, all on the RTL of commit 44daf7a (the slice's pressure
threshold from commit 75a2e96). The slice's figures of r08 and r11, and
the slice ECO's of r14, were repeated exactly by the builds of r13 and
r18. Every figure that rests on the staging macro's typical-only Liberty
view is an estimate.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps | setup +134.8 ps slice, +91.3 ps top (sign-off); +76.5 ps flat | r11, r18 | met at both levels and flat |
| Hold at SS and FF | 8 ps uncertainty | +7.8 ps slice, +8.8 ps top (sign-off); +8.2 ps flat; hand-off models +8.2 ps slice and +9.3 ps top at FF without driving cells | r11, r18 | met |
| APB clock | 10 ns, asynchronous | crossings bounded by 943 ps, listed and checked | r13 | met |
| Scan shift | 10 ns, full scan | 4 chains a slice (1,493 and 1,494 flops), 4 at the top; shift simulation of all 36 chains passes (53,117 scan flops); shift mode flat +276.2 ps setup | r13 | met |
| Port budgets | 425 ps `elem_`, 380 ps `l2_`, 5 ns `apb_` | sign-off's sdc and slack checks pass; a buffer at every port | r13 | met |
| Clock insertion | 600 ps | 420.4 ps, flat over 53,048 clock pins | r18 | met |
| Clock skew across partitions | 100 ps | 34.7 ps flat | r18 | met |
| Latency to the staging write | 8 edges | 7 edges first wave, 8 second wave (`check-latency`) | r09 | met |
| CAM search and allocate | one cycle | in one cycle, within the slice's setup slack | r08 | met |
| Throughput | 8 elements a cycle | `FIGURE elements_per_cycle 8.000`, also at LINES 48 | r04, r09 | met on RTL and gate level |
| SLVT share | 28% of cells | 1.84% slice, 1.82% top, 1.84% overall | r18 | met |
| Slice utilization | 52 to 54% | 53.18% routed | r08 | met |
| Channels between slices | 12 um | 6.372 um | r13 | met |
| Static IR drop | 2.2% top, 0.8% slice | slice 0.45%; top 1.81% VDD, 1.80% VSS with the slices' power | r11, r13 | met |
| DRC and LVS | no marker beyond a stock block's | clean at both levels, the deck on a sample of 10 um windows (36 of the slice's 143, 287 of the top's 1,431) | r20 | met |
| Cells | 26,000 a slice, 16,000 top, about 224,000 | routed standard cells 26,129 a slice and 29,900 top (238,932 in all); with taps, fill and decap 60,368 and 136,622; synthesis 21,997 and 15,205 | r19 | placed and routed; the top over its estimate by hold cells (6,728) and port and repair buffers |
| Kit update ECO | no withdrawn cell, every target at +10% wire capacitance | 0 withdrawn cells at both levels; setup +71.5 ps slice, +70.1 ps top, +58.5 ps flat; hold +7.8, +8.5 and +8.2 ps; IR 0.45% and 1.82%; insertion 433.3 ps, skew 35.0 ps; utilization 53.79%; SLVT 1.80%; cells 28,828 and 30,852 | r14, r15, r18 | met |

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
- Each level passes its own recorded whole sign-off run: SIGNOFF PASS in
  r11 (slice) and r13 (top), with report excerpts in signoff/reports/.
- The scan shift simulation of all 36 chains of the routed top and its
  slices (`make check-scan-top`).
- The hand-off views of both levels before the ECO (`make handoff`, set
  `frozen`, described in doc/handoff.rst), which pass `make check-handoff`.

- The kit update ECO of both levels on their signed-off databases
  (doc/eco.rst), its own sign-off configurations, and the own checks on
  its final files (`make check-eco`).
- The hand-off views before and after the ECO (sets `frozen` and `eco`),
  which pass `make check-handoff` and `make check-handoff-eco`, now with
  every session's slack (with and without driving cells), each SDC read
  on its netlist, the netlist against the DEF and the files' sizes
  checked (r18).
- The locked outline goals and the release bars: all four configurations
  end SIGNOFF PASS under `signoff run --release` on commit 2d1bca4
  (r17, r20).
- The top's hold on its extracted wires, repaired to the slice's margins
  with the input ports at an ideal edge: +8.8 ps before the ECO and
  +8.5 ps after it, the worst twenty hold ends classed by
  `make hold-ends` (r18).
- The routed cells by kind and the hold cells by path (`make
  cell-kinds`, r19).

Open: signoff/pending holds no row.

Weaknesses seen and not yet acted on:

- During scan shift the staging macros' clock gates are open and their
  enables follow the shifting data, which costs shift power: an estimate
  of 39 mW at 10 ns from the macro's Liberty (r19). The RTL stays as it
  is for this release.
- The layout run takes the setup checks off the scan ports, so the top's
  scan nets carry 201 repeaters placed by the flow (r19).
- Hold cells are 22.5% of the top's standard cells, most of them on scan
  hops between the clock-gated groups of `u_input` (2,772) and on the
  `elem_` input paths (2,209); stitching the chains by clock gate would
  remove most of the first kind (r19, not tried).
- The smallest hold margins are the scan hops' 8 ps, which the slice's
  flow keeps too: +7.8 ps in the slice, +8.8 ps at the top (r11, r18).
- The ECO places fractional drives, which the flow bars elsewhere, to
  keep the slice inside its utilization band, and it routes about 80% of
  the slice's nets again. Its frozen check starts from the signed-off DEF
  less the withdrawn instances, and its synthesized netlist is the frozen
  one with the same replacements (runs/, r14 and r15).
- The top's IR report gives each slice one node, at its middle, so the
  top's 1.81% rests on the bump rows that pass over the slices' middles.
- The hand-off timing models carry the constraints' derates in their
  arcs and drop path exceptions with -to or -through points, and every
  corner's SPEF carries the same RC (doc/handoff.rst).

The `cells` figure of the locked limits (52,000 a slice, 32,000 at the
top) is a ceiling at twice the requirements' estimates, not the planned
size, and against those estimates the slice synthesizes to 21,997 cells
and the top to 15,205 (26,000 and 16,000 estimated).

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

The test command is `make ci`. It runs sign-off's lock, design, bench,
mutant and coverage checks of both levels, the slice's flow through detailed placement
with its constraint, equivalence and floorplan checks, and the early
sign-off run of both levels. It took 17 minutes 9 seconds on 15 cores
on commit 1d9b186, beside the release run; the top's mutants are the
longest step (17 minutes) and the other groups run beside them.

`make signoff` ran as one command on a clean clone of commit 1d9b186
(run r21) in 104 minutes on 15 cores with `THREADS=8` and
`SIGNOFF_JOBS=8`, with CI beside it for its first 17 minutes. The clone
sat beside the working checkout, so its lock check was judged and
passed.

The project needs the installed `signoff` command (the project's
sign-off), OpenROAD and OpenSTA for pictures and flat timing, KLayout,
Verilator, and the tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `build/` may be a link to a
folder elsewhere.

## Layout

- `rtl/` the RTL, one module per file; `tb/` the benches and simulation
  models; `model/` the reference model and the ordering models.
- `constraints/` the SDC of each level; `flow/` the layout scripts and
  settings; `tools/` the tool layer.
- `signoff/` the sign-off configurations, limits, pending list and report
  excerpts; `designs/` the design descriptions; `tests/` the project's
  own checks and case lists.
- `doc/` the specification and notes; `runs/` the run table and records.
