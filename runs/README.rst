Runs
====

Each run that decided something has a record below. Setup figures are at
the slow corner (SS) and hold figures at the corner named, with 5%
derates. Placement rows (7_dplace and earlier) are in the layout mode of
the constraints with ideal clocks, before the clock tree and hold repair;
later rows have propagated clocks, and the sign-off rows are sign-off's
own figures on extracted wires. Areas are standard-cell area without
fill or taps. Overflow is from the global routes. DRC counts are the
sign-off deck's, which at either level runs on a sample of 10 um windows:
36 of the slice's 143 windows (run r14) and 287 of the top's 1,431 (run
r13), the deck's default draw.

=== ============================== ========== ========= ========= ========= ============ ====== ============
Run Level and change               Stage      WNS (ps)  TNS (ps)  Hold (ps) Overflow     DRC    Cell area
=== ============================== ========== ========= ========= ========= ============ ====== ============
r01 slice, first outline           7_dplace   +93.4     0         -8.0      none (trial) --     3,896 um2
r01 slice, RVT allowed             7_dplace   +91.9     0         --        --           --     --
r02 slice, first synthesis         1_synth    +6        0         --        --           --     21,455 cells
r02 top, first synthesis           1_synth    +6        0         --        --           --     15,212 cells
r03 top, scan share of clk period  7_dplace   -349.2    -1,948.0  -7.0      --           --     --
r03 top, scan budgets 0            7_dplace   -111.9    -264.4    -6.9      --           --     3,547 um2
r03 top, scan setup off in layout  7_dplace   +33.3     0         -6.4      18 edges     --     3,626 um2
r03 slice, same constraints        7_dplace   +88.3     0         -7.9      --           --     3,929 um2
r06 slice, kit update cell set     7_dplace   +64.9     0         -4.4      --           --     3,964 um2
r07 top, network without regions   7_dplace   +56.5     --        --        --           --     --
r07 top, network in spine strips   7_dplace   +75.2     --        --        --           --     --
r07 top, network in spine halves   5_gplace   -2,140    --        --        --           --     --
r08 slice, tree and hold repair    8_cts      +109.4    0         +19.9     --           --     25,197 cells
r08 slice, global route            9_groute   +91.0     0         +27.0     none         --     26,129 cells
r08 slice, detailed route          11_final   +122.7    0         +23.7     none         0      26,129 cells
r08 slice, sign-off                final      +134.8    0         +7.8 (FF) --           0      4,232 um2
r10 top, tree and hold repair      8_cts      +49.6     0         +8.2 (FF) --           --     23,842 cells
r10 top, global route              9_groute   +46.2     0         +1.7 (FF) none         --     29,101 cells
r10 top, detailed route            11_final   +56.9     0         +8.9 (FF) none         0      29,101 cells
r10 top, sign-off                  final      +65.5     0         +8.5      --           85,142 4,178 um2
r09 whole design, flat (func SS)   final      +53.1     0         +8.2 (FF) --           --     238,133 cells
r11 slice, recorded sign-off       final      +134.8    0         +7.8 (FF) --           0      4,232 um2
r13 top, tree and hold repair      8_cts      +39.9     0         +8.9 (FF) --           --     26,726 cells
r13 top, global route              9_groute   +75.1     0         +3.0 (FF) 245 (a)      --     29,827 cells
r13 top, detailed route            11_final   +84.0     0         +5.8 (FF) --           0      29,827 cells
r13 top, recorded sign-off         final      +91.2     0         +4.9 (FF) --           0      4,255 um2
r13 whole design, flat (func SS)   final      +76.6     0         +8.2 (FF) --           --     238,859 cells
r14 slice ECO, global route        4_groute   +49.0     0         +8.2 (FF) none         --     28,827 cells
r14 slice ECO, routed              6_final    +58.5     0         +8.2 (FF) none         0      28,828 cells
r14 slice ECO, recorded sign-off   final      +71.5     0         +7.8 (FF) --           0      4,305 um2
r15 top ECO, global route          4_groute   +53.1     0         -3.0 (FF) none         --     30,772 cells
r15 top ECO, routed                6_final    +66.3     0         +8.5 (FF) none         0      30,774 cells
r15 top ECO, recorded sign-off     final      +69.5     0         +6.6 (FF) --           0      4,393 um2
r15 whole design after the ECO     final      +58.5     0         +8.2 (FF) --           --     261,398 cells
r16 make signoff, four levels      final      as r11-15 0         as r11-15 --           0      --
r17 four levels, release bars      final      as r11-15 0         as r11-15 --           0      --
r18 top, routed hold repair        10_droute  +89.7     0         +9.3 (FF) none         0      29,900 cells
r18 top, recorded sign-off         final      +91.3     0         +8.8 (FF) --           --     4,259 um2
r18 top ECO, routed                6_final    +71.4     0         +9.6 (FF) none         0      30,852 cells
r18 top ECO, recorded sign-off     final      +70.1     0         +8.5 (FF) --           --     4,397 um2
r18 whole design, flat (func SS)   final      +76.5     0         +8.2 (FF) --           --     238,932 cells
r20 slice, release run             final      +134.8    0         +7.8 (FF) --           0      4,232 um2
r20 top, release run               final      +91.3     0         +8.8 (FF) --           0      4,259 um2
r20 slice ECO, release run         final      +71.5     0         +7.8 (FF) --           0      4,305 um2
r20 top ECO, release run           final      +70.1     0         +8.5 (FF) --           0      4,397 um2
r21 make signoff, Release 1.0      final      as r20    0         as r20    --           0      --
=== ============================== ========== ========= ========= ========= ============ ====== ============

Hold is at SS up to r08's routed rows, where the sign-off row gives the
worst corner (FF). Runs r01, r02 and r07 were made on the RTL of commit 44daf7a with the flow
as in commit 755af49; r03 and r06 on commit 6a28e8f; r08 on the flow of
commit 909ba2c; r09 and r10 on the flow of commit 9a906d5. Router
violations are 0 at both levels; the top's DRC count is the deck's, in
the 287 windows it sampled. Synthesis slack (r02)
is the synthesis tool's own layout estimate. Run r07's slacks are the
worst functional paths, without scan paths. Run r13 was made on the
flow of commit 409b333; its global route left 245 tracks over the
adjusted capacity (a) on 238 gcell edges, none short of real tracks, and
its DRC count is 0 in the 287 windows sampled. Runs r14 and r15 are the
kit update ECO on commit b07919a; their figures are at +10% wire
capacitance on the updated kit, and their global-route rows are the
ECO's own routes of the nets it touched. From r18 the top's routed rows
time the input ports at an ideal edge, as its routed hold repair does.

r01: slice outline
------------------

The first cut of 118 x 88 um from the plan would have placed at 57.8%
and reached about 60% after the tree, above the 52 to 54% band. We now
derive the outline: the width from the macro row (nine macros of 8.36 um
and five channels, 118.044 um), the height from the scan-swapped cell
area of the synthesis (3,782.6 um2), grown by 4% for placement repair and
6% for the tree and hold buffers, plus 2,106.7 um2 of macros at 53%. That
gives a 100.44 um core. The placed slice came out at 50.63%, and a trial
tree with hold repair on it added 1,675 buffers (+6.4% of area), which
puts the routed slice near 52.7%.

With RVT cells allowed, placement repair swapped 21,257 cells to RVT for
1.5 ps less slack. RVT is now barred, so the synthesized LVT mix and its
margin stay for the kit update.

A trial global route of the placed slice had no overflow. Its busiest
gcells (97%) are at the mouth of the mask macro's channel.

r02: first synthesis and LINES
------------------------------

=========== ======== ====== ==========
LINES       cells    flops  SLVT share
=========== ======== ====== ==========
48          17,341   --     --
56          19,399   --     --
64          21,455   5,974  1.6%
=========== ======== ====== ==========

Every value lies under 26,000 cells a slice, so LINES stays at 64, the
nearest. The flop count is above the plan's 4,900 because the ageing
queue holds a 16-bit allocation stamp for each line (1,024 flops). The top
synthesized to 15,212 cells (5,325 flops) on the slice's timing view.

The kit update's cell set (no XOR2, XNOR2, or lowest drive of each AO and
OA family) gave 23,823 cells for the slice (+11.0%) and 15,301 for the
top (+0.6%). The normal netlists hold 7,338 and 4,661 instances of the
withdrawn cells, which the ECO will have to replace.

r03: scan paths in the layout run
---------------------------------

With the scan ports at 20% of the core period in the layout run, the top
missed setup by 349.2 ps at detailed placement. Every failing path was a
scan path: ``scan_en`` into the slices, whose views carry about 370 ps of
setup for the scan enable tree behind the pin, and the far slices'
``scan_out`` to the west edge. The two worst paths of the second try are
kept in tools/logs/r03_top_scan_paths.txt.

With a delay of 0 on the scan ports the top still missed by 111.9 ps on
``scan_en`` and by 41.2 ps from ``u_slice3/scan_out[1]`` to
``scan_out[13]``. These paths run at the shift period, and sign-off times
them in shift at 10 ns, so the layout run now keeps only their hold
checks. The top then placed at +33.3 ps and the slice at +88.3 ps. The
hold misses left (-6.4 and -7.9 ps) are input ports with a minimum delay
of 0 against 8 ps of uncertainty, which hold repair after the tree covers.

A trial global route of the placed top had 18 gcell edges over their
adjusted capacity, each with free tracks.

r04: pressure eviction
----------------------

Sign-off's slice bench and the top bench failed on the sixteen-line
interleave (16 first elements of new lines on one channel, then their
second elements, repeated):

    interleave DRAIN_TIMEOUT 65535: 1024 elements took 1327 cycles (0.772 a cycle)
    sixteen interleaved lines a channel: 512 beats took 689 cycles

Eviction of the oldest line began only below four free lines, so the
drain idled while hits arrived, and the next run of 16 misses found about
4 + 8 free lines. Pressure eviction now starts below 16 free lines. A run
of 16 misses then finds a line while the drain frees one every second
cycle. Both runs pass at 1.000 element a cycle, at timeouts 100, 1,000
and 65,535, and the workload still prints ``FIGURE elements_per_cycle
8.000``. This changed the plan's rule, so it has a row in the Design
review note.

r05: trial clock trunk
----------------------

On the placed top, a trunk from the southwest corner up the input column
and along the spine to the eight slice pins, 613 um on its longest path
with twelve ``BUFx12f`` buffers:

    trunk on M6: 12 buffers of BUFx12f_ASAP7_75t_SL, longest path 613 um, insertion 289.7 to 290.3 ps, skew 0.6 ps
    trunk on M5: 12 buffers of BUFx12f_ASAP7_75t_SL, longest path 613 um, insertion 330.7 to 331.6 ps, skew 0.9 ps

A trial tree inside the placed slice had 150 to 190 ps of latency, so the
insertion comes to about 490 to 531 ps against the 600 ps limit. The
trunk stood in for each slice pin with a ``BUFx4`` load. This is an
estimate, and no routed tree has been measured.

r06: kit update cell set at placement
-------------------------------------

The slice synthesized without the withdrawn cells and taken through the
same flow in a build folder of its own
(``make BUILD=build/trial-kitupdate SLICE_VARIANT=kitupdate layout-slice``)
placed with 24,847 cells against 23,213, and +64.9 ps of setup slack
against +88.3 ps. The outline followed its own cell area here, and the
10% of extra wire capacitance was not applied, so this bounds only the
cell-set part of the ECO's cost.

r07: network placement
----------------------

Three placements of the top's network registers: free, in narrow strips
of the spine in front of the slices they serve (4.32 um bands, found by
tracing connectivity), and in whole spine halves. The strips gave the best
functional slack (+75.2 ps against +56.5 ps free) for 15% more wire (552
against 482 mm). The halves failed global placement by 2.1 ns and then
detailed placement. We keep the strips, which follow the
specification's tree layout. The choice is to be confirmed once the tree
is built.

r08: slice to GDS and its first sign-off
----------------------------------------

The slice's tree is built from the clock pin at the middle of the ingress
edge with SLVT buffers, priced at M5's wire values, and its skew bounded
at 15 ps. Without the bound the tree builder clocked the macros 30 to
40 ps ahead of the registers. Hanging the macro clock gates on leaf nets
by hand made it worse (macro pins at 300 to 330 ps, setup near 10 ps).
After the tree the constraints are read again with the tree marked as
built, setup is repaired with 20 ps of margin and hold at SS and FF, with
15 ps of margin on functional paths and 8 ps on the rest. A flat 15 ps
took 4,386 cells, mostly on scan hops, and put the slice at 54.5%.

Global routing with a quarter of every layer held back gave the lowest
peak (97% in the mask macro's channel) and no overflow; two other sets
peaked at 102% and 109%. Detailed routing left no violation. The routed
slice has 26,129 cells (465 port buffers, 316 tree buffers, 2,553 hold
cells) and lands at 53.18% by the specification's count.

The whole sign-off run passed every timing, layout and deck check:
setup +134.8 ps, hold +24.2 ps at SS and +7.8 ps at FF, clock latency
148 ps with 11.6 ps of skew, clock slew 26.8 ps at typical, IR drop
0.45% against 0.8%, power 44.3 mW, DRC and LVS clean. It failed on
mutants (73.3% of all and 45% of control mutants caught) and on the
missing record row. The report's excerpt is signoff/reports/ssc_slice_r08.txt.
The sign-off's ``utilisation_pct`` of 76.3% divides by the row area;
``make check-floorplan-routed`` gives the specification's 53.18%.

r09: checks of the routed design across the hierarchy
-----------------------------------------------------

Flat timing of both routed levels (the top netlist with the eight slices
linked to the slice's netlist, each SPEF read, the slices' by path):

===== ====== ========== ========== =================== ====================
Mode  Corner Setup (ns) Hold (ns)  Into slices (s, h)  Out of slices (s, h)
===== ====== ========== ========== =================== ====================
func  SS     0.0531     0.0237     0.415, 0.112        0.336, 0.144
func  FF     0.2356     0.0082     0.649, 0.038        0.576, 0.070
shift SS     0.2538     0.0237     9.472, 0.112        9.393, 0.144
shift FF     0.4822     0.0082     9.706, 0.038        9.633, 0.070
===== ====== ========== ========== =================== ====================

The worst setup path runs from ``elem_addr`` into the dispatch registers;
the worst hold paths are scan hops inside the slices. OpenSTA on the same
files gave 0.0572 ns setup and 0.0236 ns hold at func SS. The port
budgets' reference register is chosen by a different rule in each timer,
so port paths here can be up to 35 ps more pessimistic than at sign-off.

Other checks on the same files:

- latency (``check-latency``): 7 edges for the first wave, 8 for the
  second, over 75 elements.
- LINES 48 (``check-lines48``): workload and network runs pass,
  ``FIGURE elements_per_cycle 8.000``.
- scan shift (``check-scan-slice``): the four chains of the stitched
  slice (1,494, 1,493, 1,494, 1,493 flops) return the pattern, the
  1,493-flop chains complemented. The staging macros stand in as models
  that only count edges, because during shift their enables follow the
  shifting data.
- SLVT share (``check-slvt``): 1.84% in a slice, 6.22% at the top, 2.37%
  over the design.
- top floorplan (``check-floorplan-top``): slices in place and orientation,
  six channels of 6.372 um, pins on their edges, no wire above M7. It
  fails on the clock pin, which stands 3.996 um from the south edge with
  ``scan_in[32..35]`` and ``apb_pwdata[26..31]`` south of it.

Each check was seen to fail on a bad input (a shorter period, a missing
SPEF, a limit of 1%, a channel bound of 5 um, a stuck scan input).

r10: top to GDS and its first sign-off
--------------------------------------

The slice's views now come from its routed layout, so the top sees the
slice's clock latency (about 148 ps at the pin). The top's trunk is built
by the flow: from the pin up the input column and along the spine to an
H-tree on the eight slice pins, eleven ``BUFx16f`` buffers with a double
width and spacing rule on M6 and M7. The top's registers are split into
groups, each delayed until its mean arrival is within half a buffer of
the slice pin arrival plus the slice's latency. Flat over every clock pin
of both levels the insertion is 443.9 ps and the skew 34.1 ps.

The layout run takes setup off the scan ports (r03), and repair then left
slow buffer strings on the scan nets (the top failed func SS by 243 ps on
20 scan-port endpoints in flat timing). The flow now places 203 fixed
repeaters on them, about one every 100 um.

The whole sign-off run took 30 minutes. Slack, clocks, routing, LVS, gate
simulation, equivalence, power (24.8 mW, slices not counted) and mutants
passed. It failed on:

- structure: 18 unread inputs (``apb_paddr[1:0]``, ``apb_pwdata[31:16]``),
  which the specification leaves unused. They are now listed, and the
  check passes in a rerun of that group.
- crossings: 134 crossings were not listed. The list now names the
  synchronizers, the resets and the two handshakes' data words, and the
  check passes in the same rerun.
- electrical: the 2,608 L2 ports reach the slices' pins with no buffer at
  the top. The floorplan has no rows along the outer edges for them.
- ir: 4.37% on VDD and 8.40% on VSS against 2.2%, worst in the input
  column. The M8 mesh covers only the input column and the spine, and no
  VSS bump stands over the input column.
- drc: 84,745 V6 spacing markers in the M6 to M8 via arrays, 392 M7 width
  markers on the joining bars and at the slice edges, 5 M9 spacing
  markers.
- levels and record: the slice's own run had judged an earlier GDS, and
  neither level has a recorded run.

The excerpt of the report is signoff/reports/ssc_top_r10.txt.

r11: the slice's recorded sign-off
----------------------------------

With the slice bench strengthened against its mutants (29 of 30 and 19
of 20 caught on the first draw, 30 and 20 on the second), the whole run
of the slice on its current GDS ended SIGNOFF PASS, 27 checks passed and
the rest not applicable, and wrote its figures to runs/signoff.csv. The
figures are those of r08. The excerpt is signoff/reports/ssc_slice_r11.txt.

r12: the top bench against its mutants
--------------------------------------

The top's first mutant run caught 25 of 30 mutants over all modules and
14 of 20 in control logic. The survivors sat in lines of single slices
that the traffic never reached, in the error lane's upper bits, in the
configuration receiver and in the flush marker's wait for waves in
flight. A new run fills every line of every slice behind stopped banks,
errors are swept over every lane, DRAIN_TIMEOUT values are changed in
quick succession and each measured, and flushes are raised while
multi-element beats still launch. On commit c4236af the mutant check
passes with 27 of 30 and 19 of 20 caught (coverage and every bench run
pass too). The three survivors left are a node of slice 2's free-pair
tree, the receiver's acknowledge term and the flush's wave wait. A
second draw (``--seed 2``), which caught 23 of 30 with the first bench,
catches 29 of 30 and 19 of 20 with this one. The survivors of both draws
change no output that the ports show: a wrong free-line index still
gives a free line, the configuration receiver takes the same held value
again, the flush marker already waits for the head beat to retire, and
an early write count only asks for a recheck that finds the line not
full.

r13: the top's power grid, port buffers and recorded sign-off
-------------------------------------------------------------

Run r10 left the top failing IR drop, DRC and its L2 port buffers. The
grid now has M9 and M7 straps every 8 um a rail over the whole die, with
M7 straps of 0.544 um under each M9 strap meeting the slices' M6 pins as
real crossings, and via pitches that keep V6, V7 and V8 cuts apart. Each
L2 port has a fixed ``BUFx2`` in a port band of eight rows along the
north and south edges, so the die grew from 260.820 to 267.300 um in
height. The channels between slices lost their rows, and ``clk`` is now
the southernmost west pin.

The first whole run on that layout passed DRC, LVS, electrical and
levels, and failed IR drop once the eight slices counted with their own
44.3 mW each (379.3 mW in all)::

   FAIL  ir           0 of 2 items passed, 438 s
           fail drop/VDD: 4.2816 % (at most 2.2), 30 mV at u_slice7 (464.022, 210.332)
           fail drop/VSS: 4.4549 % (at most 2.2), 31.2 mV at u_slice6 (337.446, 208.556)

The worst points were the middles of the slices, 36 um from the two bump
rows at the slices' outer edges. The drop comes from the spreading of
about 10 mA a bump into M9 and M8, whose sheet resistance is high. Seven
bump rows 37.8 um apart, one over the middle of each slice row, with the
rails in a checkerboard (154 bumps), read 2.18%. M8 straps every 6 um a
rail in place of 10.8 um then read 1.81%. A pitch of 5.4 um had left 97
M8 spacing violations, because straps over 1 um wide need 1 um between
them. Placement, routing and timing did not change.

The whole run on commit 409b333 ended SIGNOFF PASS, 29 checks passed, and
its figures are recorded in runs/signoff.csv. The slice's whole run was
repeated on the same build first, since the top's levels check needs it,
and passed with the figures of r11. The excerpt is
signoff/reports/ssc_top_r13.txt.

=============================== ======================= =========================
Figure                          r10                     r13
=============================== ======================= =========================
IR drop VDD / VSS (limit 2.2%)  4.37% / 8.40% (b)       1.81% / 1.80%
DRC markers judged              85,142                  0
Unbuffered L2 ports             2,608                   0
Die                             527.148 x 260.820 um    527.148 x 267.300 um
Setup / hold, sign-off          +65.5 / +8.5 ps         +91.2 / +4.9 ps
Setup / hold, flat              +53.1 / +8.2 ps         +76.6 / +8.2 ps
Clock insertion / skew, flat    443.9 / 34.1 ps         419.3 / 34.2 ps
Top cells                       29,101                  29,827
=============================== ======================= =========================

(b) r10's drop counted the top's own cells only, and the slices' power
was not yet read from their run.

The own checks on this build pass: floorplan (die, channels of 6.372 um,
``clk`` with no west pin south of it), SLVT share (1.84% slice, 1.83%
top, 1.84% overall), flat timing in both modes at SS and FF, the clock
report, the scan shift of all 36 chains (238,931 cells, 13 s) and the
hand-off check of the set ``frozen``. The sign-off hold of +4.9 ps at FF
is the smallest margin. The top's sign-off times the slices by their
views, while flat timing reads +8.2 ps over both levels.

r14: the slice's kit update ECO
-------------------------------

The kit update withdraws 84 cells (28 in each Vt). ``make kit-update``
writes the SS, TT and FF Liberty of the RVT, LVT and SLVT cells and the
three cell LEFs without them, the extraction rules with 263 capacitance
tables raised 10% (the 55 resistance tables kept), and the flow's wire
values with 9 capacitances raised 10%. The script stops on a line that it
cannot read, and it was seen to fail on a garbled row of the rules and on
an unknown option in the wire values.

The signed-off slice held 7,352 withdrawn instances. Families with a
higher whole drive (AO21, AO22, AO32, AO221, AO331, AO332, OA331 and
OA332 x1) take x2 in place. XOR2 and XNOR2 become a NOR2 or NAND2 and an
AOI21 or OAI21, the single-drive AO33, OA33, OA211, OA21 and OA22 their
AOI or OAI form and an inverter, and AO222, AO31, OA221, OA222 and OA31 a
wider family with inputs tied. With whole drives only in the pairs the
slice placed at 54.72% on its frozen outline, above the band of 52 to
54%. With the fractional drives, which the flow bars by its own choice
and not the kit's, it is 53.79%, and setup at global route was better
too (+49.3 against +38.8 ps before repair).

Repair on the global routes at SS and FF added one buffer for slew and
422 hold cells; setup needed none. 20,774 of about 25,800 nets were
routed again, since the new cells and their legalized neighbours touch
most nets. The routed slice then read +4.3 ps of hold at FF on one
staging macro's read address, which the global route had read above the
margin, because it reads the macros' clock nets shorter than extraction.
One round of hold repair on the extracted wires now follows the detailed
route and repairs only the ends under its margin (one buffer; padding
every narrow end had cost 1,133 buffers and 54.34%).

::

   report: start 7352 withdrawn instances
   report: 20774 nets to route again
   report: router violations 0, antenna violations 0
   report: withdrawn instances 0
   report: cells 28828 flops 5974 clock_gates 220 std_area 4305.4 macro_area 2106.7 core_area 11920.1 utilization 53.79
   report: SS setup wns 58.5 tns 0.0 hold wns 23.8 tns 0.0
   report: FF setup wns 244.7 tns 0.0 hold wns 8.2 tns 0.0

The recorded whole run of ``signoff/ssc_slice_eco.toml`` ended SIGNOFF
PASS with 29 checks passed. Its corners time the updated Liberty with
the raised extraction rules, and its platform reads the updated cell
LEFs, so a withdrawn cell would fail it. The frozen check keeps ports,
pins, pin order and outline. The excerpt is
signoff/reports/ssc_slice_eco_r14.txt.

=========================== ============================ ============================
Figure                      Signed off (r11)             After the ECO (r14)
=========================== ============================ ============================
Withdrawn instances         7,352                        0
Cells (placed)              26,129                       28,828
Setup SS / hold FF          +134.8 / +7.8 ps             +71.5 / +7.8 ps
Utilization (Specification) 53.18%                       53.79%
Cell area                   4,231.8 um2                  4,305.4 um2
Wire length                 174,166 um                   178,272 um
DRC, router violations      0, 0                         0, 0
IR drop                     0.45%                        0.45%
Power                       44.31 mW                     44.47 mW
Clock latency, skew         148.2 ps, 11.6 ps            150.9 ps, 12.5 ps
=========================== ============================ ============================

r15: the top's kit update ECO
-----------------------------

The top's ECO starts from the top of r13 and reads the ECO'd slice's
views, written one corner a session from the constraints without their
driving cells. It replaced 4,355 withdrawn instances and routed 11,423
nets again. The global route read FF hold at -3.0 ps, which the step does
not judge; after detailed routing and the hold round on the extracted
wires (8 nets routed again) it is +8.5 ps. The top's GDS takes in the
ECO'd slice's GDS.

::

   report: start 4355 withdrawn instances
   report: router violations 0, antenna violations 0
   report: withdrawn instances 0
   report: cells 30774 flops 5325 clock_gates 2 std_area 4392.7 macro_area 99182.7 core_area 139195.3 utilization 74.41
   report: SS setup wns 66.3 tns 0.0 hold wns 28.7 tns 0.0
   report: FF setup wns 244.1 tns 0.0 hold wns 8.5 tns 0.0

The whole run of ``signoff/ssc_top_eco.toml`` passed every check but
the record, which had no row yet, and the recorded run that followed
ended SIGNOFF PASS with 30 checks passed. Its levels check finds the ECO'd slice's own
passing run. ``make check-eco`` (commit ca9b8df) passes on the ECO's
final files: flat setup +58.5 ps (func SS) and hold +8.2 ps (FF), shift
setup +246.3 ps, clock insertion 433.9 ps and skew 33.8 ps over 53,048
pins, SLVT 1.67% slice, 2.76% top and 1.80% overall, both floorplan
checks (slice utilization 53.79%), and the scan shift of all 36 chains
(261,470 cells). The hand-off set ``eco`` passes ``make
check-handoff-eco``.

=========================== ============================ ============================
Figure                      Signed off (r13)             After the ECO (r15)
=========================== ============================ ============================
Withdrawn instances (top)   4,355                        0
Cells (placed, top)         29,827                       30,774
Setup SS / hold FF          +91.2 / +4.9 ps              +69.5 / +6.6 ps
Setup SS / hold FF, flat    +76.6 / +8.2 ps              +58.5 / +8.2 ps
Clock insertion, skew, flat 419.3 ps, 34.2 ps            433.9 ps, 33.8 ps
Wire length (top)           539,469 um                   542,125 um
DRC, router violations      0, 0                         0, 0
IR drop                     1.81%                        1.82%
Power (slices by own run)   379.3 mW                     382.0 mW
=========================== ============================ ============================

What the ECO runs leave unchecked or weak:

- The frozen check's start is the signed-off DEF less the withdrawn
  instances, because sign-off reads the start with the updated LEFs,
  which lack those cells. The kept kinds (ports, pins, pin order,
  outline) do not depend on the cells, but the check does not read the
  signed-off file itself. Every replacement therefore counts as added.
- Sign-off's synthesized netlist is the frozen one with the same
  replacements, not a new synthesis of the RTL on the updated kit.
- The slice's setup margin halved (+134.8 to +71.5 ps) and the top's fell
  by 22 ps. The raised capacitance and the two-stage XOR2 have not been
  split apart.
- The ECO routes most nets again (80% in the slice), so it is close to a
  full reroute around the kept clock tree.
- Fractional drives are placed by the ECO although the flow bars them
  elsewhere, and repair can upsize them but picks no other fractional
  size.

r16: make signoff from a clean checkout
---------------------------------------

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

r17: locked outline and release bars
------------------------------------

The locked limits now carry the frozen outline as a goal on
``die_area_um2``: at most 12,400 um2 for the slice and 140,910 um2 for
the top, which the ECO configurations include too. With the lock copied
again, ``signoff lock`` passes (0 of 2 locked files changed). A run of
``--only lock,goals`` alone measures no die area, so the goal check then
fails for want of the figure. With the checks that measure the goals'
figures added (``--only lock,goals,bench,placement``) the slice and the
top end SIGNOFF PARTIAL with lock and goals passed:

::

   ssc_slice: die_area_um2 12,397.8 (at most 12,400), bench_elements_per_cycle 1
   ssc_top:   die_area_um2 140,906.7 (at most 140,910), bench_elements_per_cycle 8

The ECO configurations also bound setup, hold and latency, which come
from the slack and clock checks, so their goals were judged in the
whole runs of r20, which pass them. The row ``lock_cells`` left signoff/pending, which is
now empty, since the locked cell figure is a ceiling and names no miss.

The release bars were then tried on the build of commit a943c68, one
whole run at a time. ``signoff run --release`` on the slice ended
SIGNOFF PASS with 29 checks passed in 7 min 36 s, and on the top SIGNOFF
PASS with 30 passed in 23 min. Beyond an empty pending list, the bars
changed nothing that these levels use (no extra bench, no fault with
``release``), so no class failed and no record of a fix follows from
them. The top's hold of +4.9 ps was still the smallest margin, which r18
takes up.

r18: the top's hold on extracted wires
--------------------------------------

The top's tightest hold ends were its ``elem_data`` inputs into
``u_input``. The global route had repaired them to the top's 10 ps margin,
but at FF it read those paths up to 28 ps longer than extraction does
(33.7 ps against 5.5 ps on ``elem_data[185]``), so sign-off found 4.9 ps.
The hand-off views, timed without driving cells, found -2.9 ps on the
same ends, because the constraints' ``BUFx4`` driver adds about 12 ps to
an input's arrival. The worst twenty hold ends at FF of the routed r13
top, timed on its extracted wires in the layout mode with driving cells,
were 13 input ports (``elem_data`` into ``u_input``) and 7 scan hops;
there was no path into or out of a slice and no top register to top
register among them.

The top's routed stage now extracts its wires after detailed routing,
repairs hold to the slice's margins (15 ps on functional ends, 8 ps on
scan hops, which the slice's flow keeps), with the input ports timed at
an ideal edge, and routes the touched nets again (commit 1970b1b). The
ECO's routed hold round times the inputs the same way. The repair added
73 cells and routed 233 nets again, with no router violation and no loss
of setup.

::

   report: FF setup wns 257.8 tns 0.0 hold wns -4.7 tns -9.1
   report: 233 nets to route again after hold repair
   report: router violations 0 after hold repair
   report: FF setup wns 257.8 tns 0.0 hold wns 9.3 tns 0.0

``make hold-ends`` then gives the worst twenty hold ends at FF, before
and after the ECO, with and without driving cells:

=============================== ========== ========== ============ ==========
Database                        Worst      Scan hops  Input ports  Other
=============================== ========== ========== ============ ==========
top r13, driving cells          +5.5 ps    7          13           0
top, driving cells              +9.3 ps    20         0            0
top, ideal inputs               +9.3 ps    20         0            0
top ECO, driving cells          +9.6 ps    19         1            0
top ECO, ideal inputs           +9.6 ps    17         3            0
=============================== ========== ========== ============ ==========

The scan hops keep the slice's 8 ps shift margin and are not padded
further: each ps there costs about a delay cell on each of some 150 hops
for a margin that only scan shift at 10 ns uses.

=============================== ================= =================
Figure                          Before (r13, r15) After (r18)
=============================== ================= =================
Sign-off setup SS, top          +91.2 ps          +91.3 ps
Sign-off hold FF, top           +4.9 ps           +8.8 ps
Sign-off setup SS, top ECO      +69.5 ps          +70.1 ps
Sign-off hold FF, top ECO       +6.6 ps           +8.5 ps
Hand-off views FF hold, top     -2.9 ps           +9.3 ps
Hand-off views FF hold, ECO     0.0 ps            +9.6 ps
Cells, top                      29,827            29,900
Cells, top ECO                  30,774            30,852
Flat setup SS / hold FF         +76.6 / +8.2 ps   +76.5 / +8.2 ps
Clock insertion, skew (flat)    419.3, 34.2 ps    420.4, 34.7 ps
SLVT share, top                 1.83%             1.82%
=============================== ================= =================

The project's own checks on the rebuilt design (commit 2d1bca4) pass:
flat setup +76.5 ps and hold +8.2 ps before the ECO, clock insertion
420.4 ps and skew 34.7 ps, SLVT 1.82% at the top, the top's floorplan
check; after the ECO (``make check-eco``) flat setup +58.5 ps and hold
+8.2 ps, insertion 433.3 ps and skew 35.0 ps, SLVT 1.80% overall, both
floorplan checks (utilization 53.79%) and the scan shift of all 36
chains (261,548 cells).

The sign-off figures come from the recorded runs of the placement,
routing, power, slack, constrained and exceptions checks with
``--record`` on commit bfd643b; the whole runs are r20. The top's worst
sign-off hold end is now a scan hop (``u_network.row_payload_q[771]``,
SI), at +8.8 ps against the slice's +7.8 ps. The r13 row of the table
above is from the layout tool on the r13 database, which read that end
0.6 ps above sign-off; the ECO database of r15 was replaced before its
hold ends were classed.

r19: routed cells by kind
-------------------------

``make cell-kinds`` sorts every instance of the final DEFs (commit
1970b1b) by kind:

============================= ========== ========== ========== ==========
Kind                          Slice      Top        Slice ECO  Top ECO
============================= ========== ========== ========== ==========
Logic from synthesis          21,122     14,592     21,122     14,592
Logic remapped by repair      476        626        476        626
ECO split cells               --         --         2,275      315
Tie copies                    --         24         --         24
Clock tree buffers            316        240        316        240
Port buffers                  465        3,556      465        3,556
Scan enable buffers           270        233        270        233
Scan repeaters                --         201        --         201
Long-wire repeaters           --         9          --         9
Timing repair buffers         927        3,691      928        3,697
Hold cells                    2,553      6,728      2,976      7,359
Standard cells                26,129     29,900     28,828     30,852
Taps and end caps             1,052      3,812      1,052      3,812
Fill and decap                33,187     102,910    34,889     103,107
With physical-only cells      60,368     136,622    64,769     137,771
============================= ========== ========== ========== ==========

The standard-cell rows exclude the macros (9 a slice) and the slices (8
at the top). The top synthesizes to 15,205 cells; the flow adds 15,308
and takes out 613. Of the additions, hold cells are 6,728 (22.5% of the
routed top), the 2,608 L2 port buffers and the other port buffers 3,556,
and repair buffers 3,691, most of them placed at timing-driven global
placement. The slice lands on its estimate (26,129 against 26,000).

The hold cells at the top follow these paths (chains of hold cells
traced to the flops and ports at their ends):

=========================================================== ======== ========
Path                                                        Cells    Chains
=========================================================== ======== ========
Scan hops in ``u_input``, between its two clock-gated groups 2,772    1,288
Input ports ``elem_data``, ``elem_addr``, ``elem_be``,      2,209    --
``elem_index``, ``elem_lane_valid`` into ``u_input``
Top register to top register (mostly gated ``u_input`` and  1,173    --
``u_dispatch`` into ungated ``u_network``)
Other scan hops                                             545      --
Out of slices, to output ports                              29       --
=========================================================== ======== ========

In the slice, 1,714 of the 2,553 hold cells pad scan hops across clock
gates. Two layout changes would remove most of them, neither tried: the
chains are stitched by clock port and location, so a chain alternates
between the interleaved flops of ``g_entry[0]`` and ``g_entry[1]`` (and,
in the slice, between gated groups), whose clocks differ by a gate's
delay; stitching by clock gate first would leave a few crossings a chain
(about 2,700 cells at the top and 1,700 a slice). The input ports'
cells follow from budgets measured at the mean clock arrival while
``u_input``'s entries are clocked later through their delay buffers;
clocking those entries earlier would trade them against hold into
``u_network`` and setup on the port paths.

Scan costs that stay, as the RTL is frozen for this release:

- During shift the staging macros' clock gates are held open by
  ``scan_en`` (their enables follow the shifting data), so each of the
  144 gated macro clock pins toggles every shift cycle. From the macro's
  Liberty (1.345 pJ an edge on ``rclk`` and ``wclk``) that is an estimate
  of 38.7 mW at 10 ns and TT, plus 0.2 mW of clock net and gate power,
  about 39 mW for the 72 macros. Sign-off does not time or power the
  shift mode's macros, so this figure is our estimate only.
- The layout run takes the setup checks off the scan ports, so the top's
  scan nets are buffered by the flow's own scan repeaters: 201
  ``BUFx8`` repeaters on 66 scan port nets, 1 to 6 a net.

r20: release runs at all four levels
------------------------------------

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

r21: the Release 1.0 run
------------------------

The release commit is 1d9b186 (tag ``release-1.0``). ``make signoff
THREADS=8 SIGNOFF_JOBS=8`` ran on a clean clone of it, made beside the
working checkout so that the lock check reads the shared lock folder,
with an empty build folder. It rebuilt both levels and both ECOs, ran
the four whole sign-off runs under ``--release``, the own checks and
both hand-off sets, and ended with exit code 0 after 6,249 s (104
minutes) on 15 cores, with CI running beside it for its first 17
minutes.

::

   SIGNOFF PASS ssc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ssc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ssc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock and record checks passed in all four. Every figure of
runs/signoff.csv (13 for the slice, 14 for each other configuration)
came out equal to the recorded value at the file's six significant
digits, among them setup +134.8, +91.3, +71.5 and +70.1 ps, hold +7.8,
+8.8, +7.8 and +8.5 ps, and IR drop 0.45%, 1.81%, 0.45% and 1.82%. So
the build from committed files repeats r18 to r20 exactly, and no stage
depends on anything left out of the commit.

The own checks it ran passed with the figures of r18: flat setup
+76.5 ps and hold +8.2 ps before the ECO and +58.5 and +8.2 ps after it,
insertion 420.4 and 433.3 ps, skew 34.7 and 35.0 ps, latency, throughput
at LINES = 48 (8.000 elements a cycle), the SLVT share and floorplan
checks, the scan shift of the slice and of all 36 top chains before and
after the ECO, the hold-ends and cell-kinds reports (26,129, 29,900,
28,828 and 30,852 standard cells), both hand-off sets with their checks
(``PASS handoff`` for both levels of each), the four-state check and the
reset runs. CI (``.ci/run`` on a clean clone of 1d9b186, empty HOME)
passed its nine steps in 17 min 9 s.
