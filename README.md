# Maulstick-SSC

Maulstick-SSC is the scatter-store coalescer of one core of a 64-core
HPC processor. It takes indexed vector stores from the vector unit, up to
eight elements a cycle, sorts them by L2 bank channel through a
three-stage network, merges the elements that fall in one 64-byte line,
and writes each staged line to its bank as two masked 256-bit beats. The
design is built on ASAP7 as the top level `ssc_top` and eight copies of
the hardened partition `ssc_slice`, one per channel, in two speed grades
at the slow corner: 943 ps (1.06 GHz) and 833 ps (1.20 GHz).

![Routed top of the 943 ps product](doc/images/ssc_top_readme.png)

The 943 ps top as handed off, after the kit update ECO and the shift ECO.
The clock trunk (yellow) runs up the input column and along the spine.

## Targets and results

Sign-off figures are setup at SS and hold at FF, as recorded by the run
named. The Release 1.4.1 run (r33) rebuilt every level from RTL and
reproduced 137 of the 139 recorded figures. The other two are the top
metal-only ECO's, from its new route, and were recorded again (r33). Flat timing, insertion, skew, SLVT,
latency, shift, spares and endpoints are the project's own checks. The
943 ps product is the shift ECO on the kit update ECO. For the 1.20 GHz
grade a pair reads spare base / metal-only ECO. Every figure that rests
on the staging macro's typical-only view, such as IR drop, is an estimate.

| Target | Limit | 943 ps product | 1.20 GHz grade | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, 833 ps for the grade, 28 ps setup uncertainty | setup +143.9 ps slice, +108.9 ps top, +95.7 ps flat (r25) | setup +70.9 / +70.8 ps slice, +16.7 / +17.6 ps top, +0.9 / +0.9 ps flat (r29 / r30, top ECO r33) | met |
| Hold at SS and FF | 8 ps uncertainty | +9.8 ps slice, +9.5 ps top, +10.0 ps flat, at FF (r25) | +8.1 ps slice, +8.4 ps top, +8.5 ps flat, at FF, base and ECO (r29, r30) | met |
| APB clock | 10 ns, asynchronous, crossings within one core period | every crossing under a 0.943 ns maximum delay (r25) | 0.833 ns (r29, r30) | met |
| Scan shift | 10 ns, full scan, 2 ns port budget | all 36 chains shift, flat shift setup +355.8 ps (r25) | all 36 chains shift (r29, r30) | met |
| Port budgets | 425 ps `elem_`, 380 ps `l2_`, 5 ns `apb_` | sign-off's `sdc`, `constrained` and `slack` checks pass (r25) | pass (r29, r30) | met |
| Clock insertion | 600 ps | 446.6 ps flat (r25) | 467.6 ps flat (r29, r30) | met |
| Clock skew across partitions | 100 ps | 35.8 ps flat (r25) | 61.7 ps flat (r29, r30) | met |
| Latency to the staging write | 8 edges | 7 edges first wave, 8 second wave (r22), the same on release 1.2's RTL (r27) | 7 and 8 edges (r29, r30) | met |
| CAM search and allocate | one cycle | in one cycle, within the slice's setup (r08) | in one cycle, within the slice's setup (r29, r30) | met |
| Throughput | 8 elements a cycle | top bench 8 (r25) | 8 (r29, r30) | met |
| SLVT share | 28% of cells | 3.43% of the design (r25) | 5.46% slice, 18.67% top, 7.05% design, base and ECO (r29, r30) | met |
| Slice utilization | 52 to 54% | 52.86% (r25) | 53.61% (r29, r30) | met |
| Die area | 12,400 um2 slice, 140,910 um2 top | 12,397.8 and 140,907 um2 (r25) | the same, and every pin where release 1.2 has it (r29, r30) | met |
| Channels between slices | 12 um at most | 6.372 um (r22) | the same outlines, top floorplan check passes (r29) | met |
| Static IR drop | 0.8% slice, 2.2% top | 0.45% slice, 1.82% top (r25) | 0.49 / 0.48% slice, 1.94 / 1.94% top (r29 / r30) | met |
| DRC and LVS | no marker beyond a stock block's | DRC 0 in the sampled windows, LVS passes, both levels (r25) | the same (r29, r30) | met in the deck's draw of 36 of the slice's 143 windows and 287 of the top's 1,431 (r14, r13), the rest not measured |
| Cells | about 26,000 a slice and 16,000 top; locked ceiling 52,000 and 32,000 | 26,644 a slice, 26,252 top, 239,404 in all (r22, r25) | 26,789 a slice, 29,263 top, with the spares (r29, r30) | within the ceiling, the top over its estimate by port, repair and hold cells |
| Kit update | no withdrawn cell, every target at +10% wire capacitance | 0 withdrawn cells, every figure above on the updated kit (r23, r25) | built on the updated kit, platform check on its LEFs passes (r29, r30) | met |
| Macros idle in shift (release 1.2) | no macro clock edge in shift | 0 of 144 macro clock pins with an edge (r25) | 0 of 144 (r29, r30) | met |
| Spare cells (release 1.4) | 1 to 2% of cells, within 20 um (slice) and 30 um (top) of a group | not applicable | 392 (1.49%) and 514 (1.79%), farthest cell 16.6 and 28.1 um (r29), 390 and 501 left after the ECO (r30) | met |
| Metal-only ECO (release 1.4) | M1 to M4 and V1 to V3 only, no cell added, removed, moved or resized | not applicable | V4 and M5 to M9 unchanged, 0 cells changed, 2 and 13 spares used, 8 and 29 nets routed again (r30, r33) | met |
| Endpoints through no changed net (release 1.4) | slack moves within 2 ps | not applicable | largest move 1.08 ps in the slice, 1.81 ps at the top, timed against the base's port budget reference registers (r33) | met |

## Status

Release 1.4.1 is signed off, and signoff/pending is empty. Its release
run, r33, was one `make signoff` of commit 37148d3 on a clean clone: all
ten configurations gave SIGNOFF PASS under `--release`, and every
hand-off set and own check passed, with exit code 0. The commits after
37148d3 change only documents and records. Release 1.4.1 closes release
1.4's one miss, the top's endpoint comparison, by timing the ECO against
the base's port budget registers and by routing the top's edit clear of
the weak-driver nets that it slowed (r33). The clone lay outside the
folder of the locked limits, so the lock check was run apart, on the same
files, and passed.

Weaknesses seen and not yet acted on:

- The grade's flat setup is +0.9 ps (+16.7 ps at the top's sign-off), on
  the element ports' paths into the dispatch registers (r29, r31).
- The grade's flow reads the scan inputs' hold some 7 ps better than
  sign-off, so its routed hold repair aims at 12 ps (r27).
- Flat timing at the grade top's placement runs with ideal clocks and is
  read without the scan port paths (r27).
- The top's port bands have spare groups without a flip-flop, and the top
  carries 514 spares (1.79%) against about 420 planned (r29).
- The top's one-spare dry run came after the top's ECO. The method had
  been proved on the slice's first edit (r30, r31).
- The top ECO's keep-outs rest on an estimate of each neighbour's delay
  from its capacitance, and its largest endpoint move is 1.81 ps against
  2 ps (r33).
- Release 1.2's `shift` timing clocks the macro pins as though their gates
  were open, which is pessimistic (r25).
- Release 1.2's top DEF is written again by its stage, because sign-off's
  frozen check refuses a start that is the final file itself (r25).
- The capture check runs at slice level without a read-back, and the RTL
  idle bench holds the other gates' test enables off (r25).
- The element inputs carry 2,425 of the top's 2,494 hold cells, one delay
  cell for each entry load (r22).
- On extracted wires the top's gated groups stand +9.5 ps (SS) and +5.5 ps
  (FF) after the ungated registers they feed (r22).
- The top's routed setup moves by tens of picoseconds with small layout
  changes, so its setup repair aims at 150 ps (r22).
- The kit update ECO places fractional drives and routes about 80% of the
  slice's nets again (r14, r15).
- The top's IR report gives each slice one node, at its middle.
- The hand-off timing models carry the derates in their arcs and drop
  exceptions with `-to` or `-through` points (Hand-off views).

The [Release notes](doc/release_notes.rst) give each release's changes,
its figures against the release before, and the pictures.

## Build and test

The test command is `make ci`, which `.ci/run` calls with an empty HOME.
Its 20 steps passed in 17 min 30 s on 15 cores on commit 37148d3 (r33).
Layout after placement stays out of CI. `make signoff` rebuilds both
grades and their ECOs from RTL, runs all ten whole sign-off runs under
`--release`, every own check and all five hand-off sets. The Release
1.4.1 run (r33) took 178 min 10 s with `THREADS=8 SIGNOFF_JOBS=14`.

    make ci              # the landing checks
    make signoff         # both grades and their ECOs to GDS, sign-off, own checks, hand-off sets
    make final-slice     # the slice from RTL to GDS (final-top for the top)
    make eco-slice eco-top              # the kit update ECO
    make shift-eco-slice shift-eco-top  # the shift ECO of release 1.2
    make grade           # the 1.20 GHz spare base of both levels, under build/g1200
    make metal-eco       # the metal-only ECO of both levels on the spare base
    make routed-pictures # the pictures in doc/images
    make help            # every other target

The project needs python3 and make, the installed `signoff` command,
which is the project's sign-off, OpenROAD and OpenSTA for pictures and
flat timing, KLayout, Verilator, and the rumur package for `make model`.
Synthesis, layout, simulation and equivalence checking run on the tools
that [Tools](tools/README.rst) lists with their versions and the step each
one runs. `build/` may be a link to a folder elsewhere.
