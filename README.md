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

**Status: not signed off.** Both levels are synthesized at full size and
placed through detailed placement. Clock trees, routing, sign-off and the
kit update ECO have not been run yet.

## Targets and results

Figures come from the runs listed in [runs/](runs/README.rst), made on
commit 6a28e8f unless the run says otherwise. Placement figures are at the
slow corner with ideal clocks, before clock trees and hold repair. Every
figure that rests on the staging macro's typical-only Liberty view is an
estimate.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps | slice +88.3 ps, top +33.3 ps WNS at detailed placement | r03 | open: no tree, no routing |
| Hold at SS and FF | 8 ps uncertainty | slice -7.9 ps, top -6.4 ps before hold repair | r03 | open |
| APB clock | 10 ns, asynchronous | constrained; early sign-off passes | r03 | open: not timed after routing |
| Scan shift | 10 ns, full scan | 4 chains a slice, 4 at the top, stitched by placement | r01 | open: no shift simulation yet |
| Port budgets | 425 ps `elem_`, 380 ps `l2_`, 5 ns `apb_` | in the SDC; early sign-off passes | r03 | open: not timed after the tree |
| Clock insertion | 600 ps | about 490 to 531 ps (trial trunk plus trial slice tree) | r05 | open: estimate |
| Clock skew across partitions | 100 ps | not measured | | open |
| Latency to the staging write | 8 edges | 7 edges, 8 for a second dispatch wave, by construction | | open: not measured |
| CAM search and allocate | one cycle | in one cycle; slice meets 943 ps at placement | r03 | open |
| Throughput | 8 elements a cycle | `FIGURE elements_per_cycle 8.000` (top bench workload) | r04 | met on RTL |
| SLVT share | 28% of cells at most | slice 1.6%, top 0.5% at synthesis | r02 | open: after routing |
| Slice utilization | 52 to 54% | 50.63% placed, about 52.6% expected after tree and hold buffers | r03 | open |
| Channels between slices | 12 um | 6.372 um | r03 | met in the floorplan |
| Static IR drop | 3% (2.2% top, 0.8% slice) | not run | | open |
| Cells | 26,000 a slice, 16,000 top, about 224,000 | 23,213 a slice, 20,788 top, 206,492 in all, placed | r03 | open: before tree |
| Kit update ECO | no withdrawn cell, all targets at +10% wire capacitance | trial synthesis: +11% slice cells; trial placement -23 ps | r06 | open |

## Closed and open

Closed:

- Specification, interface note, integration notes and design review
  table (doc/).
- RTL of both levels, the reference model and both testbenches. All top
  and slice bench runs pass, and sign-off's lock, design and bench checks
  pass at both levels.
- Synthesis of both levels at full size, and placement of both levels on
  their designed floorplans, with scan chains stitched.
- Equivalence of the placed slice netlist with its RTL.

Open:

- Mutants: the slice bench misses more mutants than the bars allow
  (8 of 30 and 11 of 20 survived on the first draw).
- Clock trees, routing, parasitics, and every sign-off check that needs
  them; flat timing, insertion and skew, IR drop, DRC and LVS.
- Scan shift simulation through every chain, and the latency measurement.
- The kit update ECO and the hand-off views.

The open items of the sign-off command stand in signoff/pending.

## Use

    make help          # targets
    make ci            # the landing checks (also run by .ci/run)
    make layout-slice  # the slice from RTL to detailed placement
    make layout-top    # the top on the placed slice's views
    make model         # the ordering models (needs the rumur package)

The test command is `make ci`. It runs sign-off's lock, design, bench and
mutant checks, the slice's flow through detailed placement with its
constraint, equivalence and floorplan checks, and the early sign-off run of
both levels.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD for the layout pictures, Verilator, and the tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` may be a link to a folder elsewhere.

## Layout

- `rtl/` the RTL, one module per file; `tb/` the benches and simulation
  models; `model/` the reference model and the ordering models.
- `constraints/` the SDC of each level; `flow/` the layout scripts and
  settings; `tools/` the tool layer.
- `signoff/` the sign-off configurations and limits; `designs/` the design
  descriptions; `tests/` the project's own checks and case lists.
- `doc/` the specification and notes; `runs/` the run table and records.
