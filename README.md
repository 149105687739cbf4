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

The 943 ps top as handed off, after the kit update, shift and settle
ECOs. The clock trunk (yellow) runs up the input column and along the
spine.

## Targets and results

Sign-off figures are setup at SS and hold at FF, as recorded by the run
named. Flat timing, insertion, skew, SLVT, latency, shift, spares and
endpoints are the project's own checks. The 943 ps product is the settle
ECO on the shift ECO on the kit update ECO. For the 1.20 GHz grade a pair
reads spare base / metal-only ECO, both with the settle edit. The settle
ECO of release 1.5 (r34) changes only the top, and its own checks gave
the flat, clock, SLVT and shift figures of r25, r29 and r30 again. Every
figure that rests on the staging macro's typical-only view, such as IR
drop, is an estimate. Release 1.5's release run (r35), one `make
signoff` of a clean clone, gave every recorded sign-off figure again.

| Target | Limit | 943 ps product | 1.20 GHz grade | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, 833 ps for the grade, 28 ps setup uncertainty | setup +143.9 ps slice (r25), +108.9 ps top, +95.7 ps flat (r34) | setup +70.9 / +70.8 ps slice (r29 / r30), +16.7 / +16.5 ps top, +0.9 / +0.9 ps flat (r34) | met |
| Hold at SS and FF | 8 ps uncertainty | +9.8 ps slice (r25), +9.5 ps top, +10.0 ps flat, at FF (r34) | +8.1 ps slice (r29, r30), +8.4 ps top, +8.5 ps flat, at FF, base and ECO (r34) | met |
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
| Cells | about 26,000 a slice and 16,000 top; locked ceiling 52,000 and 32,000 | 26,644 a slice (r22), 26,253 top with the settle ECO's gate, 239,405 in all (r34) | 26,789 a slice, 29,263 top, with the spares (r29, r30) | within the ceiling, the top over its estimate by port, repair and hold cells |
| Kit update | no withdrawn cell, every target at +10% wire capacitance | 0 withdrawn cells, every figure above on the updated kit (r23, r25) | built on the updated kit, platform check on its LEFs passes (r29, r30) | met |
| Macros idle in shift (release 1.2) | no macro clock edge in shift | 0 of 144 macro clock pins with an edge (r25) | 0 of 144 (r29, r30) | met |
| Spare cells (release 1.4) | 1 to 2% of cells, within 20 um (slice) and 30 um (top) of a group | not applicable | 392 (1.49%) and 514 (1.79%), farthest cell 16.6 and 28.1 um (r29); left at the top 512 / 499, in the slice 392 / 390 (r34) | met |
| Metal-only ECO (release 1.4) | M1 to M4 and V1 to V3 only, no cell added, removed, moved or resized | not applicable | V4 and M5 to M9 unchanged, 0 cells changed; at the top 2 / 15 spares used and 5 / 34 nets routed again, in the slice 0 / 2 and 0 / 8 (r30, r33, r34) | met |
| Endpoints through no changed net (release 1.4) | slack moves within 2 ps | 0.66 ps after the settle ECO, not a limit for this product (r34) | largest move 1.08 ps in the slice (r33), at the top 1.14 ps on the spare base and 1.81 ps on the metal-only ECO against the spare base, timed against the base's port budget reference registers (r34) | met |
| First error after a core reset (release 1.5) | ERR_INFO holds its details, an event right behind it is status bits alone | `reset_core` sends one and two error beats at delays 0 to 24 and 300 after `elem_ready` rises, registers exact (r34) | the same, with LOST on the metal-only ECO (r34) | met |

## Status

Release 1.5 is signed off, and signoff/pending is empty. It mends the
first error event after a core reset on all three products, as an ECO of
each product's top on its signed-off database (r34), and brings the
Interface and Integration notes up to date. Its release run is one
`make signoff` of a clean clone of commit d4d9b15 with an empty build
folder (r35). It rebuilt every layout from RTL with the committed flows,
ran all thirteen configurations under `--release`, each SIGNOFF PASS,
and every own check and all eight hand-off sets, each passing, and ended
with exit code 0 after 262 minutes. Its 181 sign-off figures equal those
recorded in r34, and its own checks gave the flat, clock and endpoint
figures above again. The commits after d4d9b15 change only documents and
records.

Weaknesses seen and not yet acted on:

- `make settle-eco` needs the metal-only ECO's top built first: the
  list of nets that this ECO changed, which the settle ECO of that top
  reads, has no rule of its own, so on an empty build folder make stops
  there. `make signoff` builds the metal-only ECO before it.
- After a core reset a flush can end two cycles before `elem_ready`
  rises, as the Interface note says. The bench allows three cycles there
  and drives no handshake fast enough to tell (r34).
- No case of the top bench holds the flush request past a core reset,
  so the edge from which it is sampled again (Interface, Clocks and
  resets) is not checked. The bench's flush model would take such a
  request from the third edge after `rst_n` rises, not the seventh.
- In the core-reset rounds of `reset_core` and `reset_both` that run
  beside APB accesses, the bench bounds `elem_ready`'s rise only once the
  accesses end. The error cases after a core reset time it exactly (r34).
- The metal-only ECO stage compares only the held nets' wiring with the
  base's. A changed net that keeps its wiring above M4 can still take new
  wiring there, as one settle trial's did, which only sign-off's frozen
  check would catch (r34).
- The configurations before release 1.5 (`ssc_top`, `_eco`, `_shift_eco`,
  `_1200`, `_1200_metal_eco`) still build and sign off the layouts that
  the settle ECO starts from, and keep the defect that it mends. They are
  not products.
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
Its 23 steps passed in 16 min 53 s on 15 cores on a clean clone of
commit d4d9b15, with no other job beside it (r35).
Layout after placement stays out of CI. `make signoff` rebuilds both
grades and their ECOs from RTL, runs all thirteen whole sign-off runs
under `--release`, every own check and all eight hand-off sets, in
262 minutes on 15 cores with `THREADS=8 SIGNOFF_JOBS=14` (r35).

    make ci              # the landing checks
    make signoff         # both grades and their ECOs to GDS, sign-off, own checks, hand-off sets
    make final-slice     # the slice from RTL to GDS (final-top for the top)
    make eco-slice eco-top              # the kit update ECO
    make shift-eco-slice shift-eco-top  # the shift ECO of release 1.2
    make grade           # the 1.20 GHz spare base of both levels, under build/g1200
    make metal-eco       # the metal-only ECO of both levels on the spare base
    make settle-eco      # the settle ECO of the three tops (release 1.5)
    make check-settle-eco  # its own checks and endpoint comparisons
    make routed-pictures # the pictures in doc/images
    make help            # every other target

The project needs python3 and make, the installed `signoff` command,
which is the project's sign-off, OpenROAD and OpenSTA for pictures and
flat timing, KLayout, Verilator, and the rumur package for `make model`.
Synthesis, layout, simulation and equivalence checking run on the tools
that [Tools](tools/README.rst) lists with their versions and the step each
one runs. `build/` may be a link to a folder elsewhere.
