Runs
====

Each run that decided something has a record of its own, listed below. Setup figures are at
the slow corner (SS) and hold figures at the corner named, with 5%
derates. Placement rows (7_dplace and earlier) are in the layout mode of
the constraints with ideal clocks, before the clock tree and hold repair;
later rows have propagated clocks, and the sign-off rows are sign-off's
own figures on extracted wires. Areas are standard-cell area without
fill or taps. Overflow is from the global routes. DRC counts are the
sign-off deck's, which at either level runs on a sample of 10 um windows:
36 of the slice's 143 windows (run r14) and 287 of the top's 1,431 (run
r13), the deck's default draw.

=== ============================== ========== ========= ========= ========== ============ ====== =============
Run Level and change               Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow     DRC    Cell area
=== ============================== ========== ========= ========= ========== ============ ====== =============
r01 slice, first outline           7_dplace   +93.4     0         -8.0       none (trial) --     3,896 um2
r01 slice, RVT allowed             7_dplace   +91.9     0         --         --           --     --
r02 slice, first synthesis         1_synth    +6        0         --         --           --     21,455 cells
r02 top, first synthesis           1_synth    +6        0         --         --           --     15,212 cells
r03 top, scan share of clk period  7_dplace   -349.2    -1,948.0  -7.0       --           --     --
r03 top, scan budgets 0            7_dplace   -111.9    -264.4    -6.9       --           --     3,547 um2
r03 top, scan setup off in layout  7_dplace   +33.3     0         -6.4       18 edges     --     3,626 um2
r03 slice, same constraints        7_dplace   +88.3     0         -7.9       --           --     3,929 um2
r06 slice, kit update cell set     7_dplace   +64.9     0         -4.4       --           --     3,964 um2
r07 top, network without regions   7_dplace   +56.5     --        --         --           --     --
r07 top, network in spine strips   7_dplace   +75.2     --        --         --           --     --
r07 top, network in spine halves   5_gplace   -2,140    --        --         --           --     --
r08 slice, tree and hold repair    8_cts      +109.4    0         +19.9      --           --     25,197 cells
r08 slice, global route            9_groute   +91.0     0         +27.0      none         --     26,129 cells
r08 slice, detailed route          11_final   +122.7    0         +23.7      none         0      26,129 cells
r08 slice, sign-off                final      +134.8    0         +7.8 (FF)  --           0      4,232 um2
r10 top, tree and hold repair      8_cts      +49.6     0         +8.2 (FF)  --           --     23,842 cells
r10 top, global route              9_groute   +46.2     0         +1.7 (FF)  none         --     29,101 cells
r10 top, detailed route            11_final   +56.9     0         +8.9 (FF)  none         0      29,101 cells
r10 top, sign-off                  final      +65.5     0         +8.5       --           85,142 4,178 um2
r09 whole design, flat (func SS)   final      +53.1     0         +8.2 (FF)  --           --     238,133 cells
r11 slice, recorded sign-off       final      +134.8    0         +7.8 (FF)  --           0      4,232 um2
r13 top, tree and hold repair      8_cts      +39.9     0         +8.9 (FF)  --           --     26,726 cells
r13 top, global route              9_groute   +75.1     0         +3.0 (FF)  245 (a)      --     29,827 cells
r13 top, detailed route            11_final   +84.0     0         +5.8 (FF)  --           0      29,827 cells
r13 top, recorded sign-off         final      +91.2     0         +4.9 (FF)  --           0      4,255 um2
r13 whole design, flat (func SS)   final      +76.6     0         +8.2 (FF)  --           --     238,859 cells
r14 slice ECO, global route        4_groute   +49.0     0         +8.2 (FF)  none         --     28,827 cells
r14 slice ECO, routed              6_final    +58.5     0         +8.2 (FF)  none         0      28,828 cells
r14 slice ECO, recorded sign-off   final      +71.5     0         +7.8 (FF)  --           0      4,305 um2
r15 top ECO, global route          4_groute   +53.1     0         -3.0 (FF)  none         --     30,772 cells
r15 top ECO, routed                6_final    +66.3     0         +8.5 (FF)  none         0      30,774 cells
r15 top ECO, recorded sign-off     final      +69.5     0         +6.6 (FF)  --           0      4,393 um2
r15 whole design after the ECO     final      +58.5     0         +8.2 (FF)  --           --     261,398 cells
r16 make signoff, four levels      final      as r11-15 0         as r11-15  --           0      --
r17 four levels, release bars      final      as r11-15 0         as r11-15  --           0      --
r18 top, routed hold repair        10_droute  +89.7     0         +9.3 (FF)  none         0      29,900 cells
r18 top, recorded sign-off         final      +91.3     0         +8.8 (FF)  --           --     4,259 um2
r18 top ECO, routed                6_final    +71.4     0         +9.6 (FF)  none         0      30,852 cells
r18 top ECO, recorded sign-off     final      +70.1     0         +8.5 (FF)  --           --     4,397 um2
r18 whole design, flat (func SS)   final      +76.5     0         +8.2 (FF)  --           --     238,932 cells
r20 slice, release run             final      +134.8    0         +7.8 (FF)  --           0      4,232 um2
r20 top, release run               final      +91.3     0         +8.8 (FF)  --           0      4,259 um2
r20 slice ECO, release run         final      +71.5     0         +7.8 (FF)  --           0      4,305 um2
r20 top ECO, release run           final      +70.1     0         +8.5 (FF)  --           0      4,397 um2
r21 make signoff, Release 1.0      final      as r20    0         as r20     --           0      --
r22 slice, scan by clock gate      10_droute  +55.0     0         +8.3 (FF)  none         0      24,290 cells
r22 slice, setup aim 120 ps        11_final   +143.5    0         +8.1 (FF)  none         0      24,330 cells
r22 top, scan by clock gate        11_final   +59.4     0         +8.5 (FF)  none         0      26,283 cells
r22 top, port wires held, aim 150  11_final   +128.5    0         +8.1 (FF)  none         0      --
r22 slice, runs by clock leaf      11_final   +143.4    0         +9.5 (FF)  none         0      24,281 cells
r22 top, runs by clock leaf        11_final   +98.2     0         +10.9 (FF) none         0      25,507 cells
r22 slice ECO                      6_final    +134.3    0         +10.0 (FF) none         0      26,598 cells
r22 top ECO                        6_final    +110.2    0         +10.9 (FF) none         0      26,252 cells
r22 whole design, flat (func SS)   final      +94.6     0         +9.5 (FF)  --           --     219,755 cells
r22 whole design after the ECO     final      +95.9     0         +10.0 (FF) --           --     239,036 cells
r23 slice, recorded sign-off       final      +152.1    0         +9.3 (FF)  --           --     4,138 um2
r23 top, recorded sign-off         final      +104.0    0         +9.7 (FF)  --           --     3,953 um2
r23 slice ECO, recorded sign-off   final      +144.4    0         +9.8 (FF)  --           --     4,190 um2
r23 top ECO, recorded sign-off     final      +108.9    0         +9.5 (FF)  --           --     4,108 um2
r24 make signoff, Release 1.1      final      as r23    0         as r23     --           0      --
r25 slice, shift ECO, flow         6_final    +134.3    0         +10.0 (FF) --           0      26,644 cells
r25 slice, shift ECO, sign-off     final      +143.9    0         +9.8 (FF)  --           0      4,194 um2
r25 top, shift ECO, sign-off       final      +108.9    0         +9.5 (FF)  --           0      4,108 um2
r25 whole design after shift ECO   final      +95.7     0         +10.0 (FF) --           --     239,404 cells
r26 make signoff, Release 1.2      final      as r25    0         as r25     --           0      --
r27 grade slice, first synthesis   1_synth    +20.1     0         --         --           --     23,880 cells
r27 grade slice, first placement   7_dplace   +66.9     0         -7.9       --           --     4,070 um2
r27 grade slice, first build       11_final   +73.1     0         +8.5 (FF)  none         0      26,449 cells
r27 grade top, first placement     7_dplace   +21.3     0         -7.0       --           --     3,892 um2
r27 grade top, first build         11_final   -5.7      -7.1      +9.4 (FF)  none         0      29,769 cells
r27 grade flat, first build        final      +1.8      0         +8.5 (FF)  --           --     --
r27 grade top, dispatch late       11_final   +13.5     0         +9.7 (FF)  none         0      26,441 cells
r27 grade flat, dispatch late      final      +22.0     0         +8.5 (FF)  --           --     --
r27 grade slice, pins of 1.2       11_final   +81.8     0         +8.5 (FF)  none         0      26,682 cells
r27 grade top, pins of 1.2         11_final   +17.0     0         +9.0 (FF)  none         0      --
r27 grade flat, pins of 1.2        final      +3.0      0         +9.0 (FF)  --           --     --
r27 grade top, later, faster scan  11_final   +10.7     0         +10.1 (FF) none         0      --
r27 grade top, hold margin 5       11_final   +13.2     0         +8.1 (FF)  none         0      --
r27 grade top, dispatch 30/24 ps   11_final   +38.5     0         +8.1 (FF)  none         0      --
r27 grade flat, dispatch 30/24 ps  final      +37.7     0         +8.1 (FF)  --           --     --
r27 grade top, routed hold 12 ps   11_final   +15.2     0         +8.1 (FF)  none         0      28,122 cells
r27 grade flat, routed hold 12 ps  final      +14.4     0         +8.1 (FF)  --           --     --
r27 grade slice, sign-off          final      +84.2     0         +9.7 (FF)  --           0      4,321 um2
r27 grade top, sign-off            final      +19.7     0         +5.0 (FF)  --           0      4,366 um2
r28 make signoff, Release 1.3      final      as r25/27 0         as r25/27  --           0      --
r29 spare slice xp, 1.3 settings   11_final   +79.5     0         +9.4 (FF)  none         0      54.16% util
r29 spare slice xp, threshold      11_final   +75.9     0         +9.3 (FF)  none         0      53.96% util
r29 spare slice x1, BUFx8 leaves   11_final   +65.7     0         +9.8 (FF)  none         0      54.44% util
r29 spare slice x1, threshold      11_final   +60.0     0         +10.3 (FF) none         0      54.23% util
r29 spare slice x1, no x5-x8 ICGs  11_final   +63.9     0         +8.7 (FF)  none         0      53.61% util
r29 spare top, flops in the bands  9_groute   -5.3      -25.9     -30.5 (FF) 0            --     --
r29 spare top, bands without flops 11_final   +12.0     0         +8.9 (FF)  none         0      29,263 cells
r29 spare top, port buffers mended 11_final   +13.6     0         +8.5 (FF)  none         0      29,263 cells
r29 spare flat                     final      +0.9      0         +8.5 (FF)  --           --     --
r29 spare slice, sign-off          final      +70.9     0         +8.1 (FF)  --           0      4,283 um2
r29 spare top, sign-off            final      +16.7     0         +8.4 (FF)  --           0      4,439 um2
r30 metal ECO slice, trial         base       +51.0     0         --         --           --     2 spares
r30 metal ECO slice, sign-off      final      +70.8     0         +8.1 (FF)  --           0      2 spares
r30 metal ECO top, sign-off        final      see r30   0         see r30    --           0      12 spares
r30 metal ECO flat                 final      +0.9      0         +8.5 (FF)  --           --     --
r31 metal ECO top, one-spare dry   final      +16.7     0         +8.4 (FF)  --           --     1 spare
r32 make signoff, Release 1.4      final      as r25-31 0         as r25-31  --           0      --
r33 metal ECO top, round 1         11_final   +13.7     0         +8.5 (FF)  none         --     14 nets over
r33 metal ECO top, round 2         11_final   +13.6     0         +8.5 (FF)  none         --     1 net over
r33 metal ECO top, round 3 (ECO)   11_final   +13.6     0         +8.5 (FF)  none         --     1 net over
r33 metal ECO top, sign-off        final      +17.6     0         +8.4 (FF)  --           0      12 spares
r33 make signoff, Release 1.4.1    final      as r25-33 0         as r25-33  --           0      --
r34 settle ECO, 943 ps top         6_final    +102.6    0         +10.9 (FF) none         --     1 cell added
r34 settle ECO, 943 ps sign-off    final      +108.9    0         +9.5 (FF)  --           0      4,108 um2
r34 settle, spare base round 3     11_final   +13.6     0         +8.5 (FF)  none         --     0 nets over
r34 settle, spare base sign-off    final      +16.7     0         +8.4 (FF)  --           0      2 spares
r34 settle, metal ECO round 3      11_final   +13.6     0         +8.5 (FF)  none         --     0 nets over
r34 settle, metal ECO sign-off     final      +16.5     0         +8.4 (FF)  --           0      15 spares
r35 make signoff, Release 1.5      final      as r25-34 0         as r25-34  --           0      --
=== ============================== ========== ========= ========= ========== ============ ====== =============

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
The r22 rows are builds on the flows named in its record, the last six
on the flow of commit 1c6b3b4, which r23 and r24 read too. The r25 rows
are the shift ECO on the kit update ECO's databases of that build, on the
flow of commit 8f62634. The r27 rows are the 1.20 GHz grade (833 ps) on
the flows between commits 308093e and d229e47, as its record says. The
r33 round rows are the ECO stage's own figures on its extraction, and
their last column counts the neighbours that the round's route slowed by
more than 0.8 ps on the stage's estimate. The r34 rows are the settle ECO on the
databases of this session's build, rebuilt from the committed RTL and
flows; its grade rows count as the r33 rows do.

Records
-------

- `r01 <r01.rst>`_: slice outline
- `r02 <r02.rst>`_: first synthesis and LINES
- `r03 <r03.rst>`_: scan paths in the layout run
- `r04 <r04.rst>`_: pressure eviction
- `r05 <r05.rst>`_: trial clock trunk
- `r06 <r06.rst>`_: kit update cell set at placement
- `r07 <r07.rst>`_: network placement
- `r08 <r08.rst>`_: slice to GDS and its first sign-off
- `r09 <r09.rst>`_: checks of the routed design across the hierarchy
- `r10 <r10.rst>`_: top to GDS and its first sign-off
- `r11 <r11.rst>`_: the slice's recorded sign-off
- `r12 <r12.rst>`_: the top bench against its mutants
- `r13 <r13.rst>`_: the top's power grid, port buffers and recorded sign-off
- `r14 <r14.rst>`_: the slice's kit update ECO
- `r15 <r15.rst>`_: the top's kit update ECO
- `r16 <r16.rst>`_: make signoff from a clean checkout
- `r17 <r17.rst>`_: locked outline and release bars
- `r18 <r18.rst>`_: the top's hold on extracted wires
- `r19 <r19.rst>`_: routed cells by kind
- `r20 <r20.rst>`_: release runs at all four levels
- `r21 <r21.rst>`_: the Release 1.0 run
- `r22 <r22.rst>`_: scan order, clock balance and hold repair for Release 1.1
- `r23 <r23.rst>`_: records of Release 1.1
- `r24 <r24.rst>`_: the Release 1.1 run
- `r25 <r25.rst>`_: shift ECO, staging macros idle in scan shift
- `r26 <r26.rst>`_: the Release 1.2 run
- `r27 <r27.rst>`_: the 1.20 GHz grade
- `r28 <r28.rst>`_: the Release 1.3 run
- `r29 <r29.rst>`_: the 1.20 GHz base with spare cells
- `r30 <r30.rst>`_: the metal-only ECO
- `r31 <r31.rst>`_: setup paths before and after the metal-only ECO, and the top's dry run
- `r32 <r32.rst>`_: the Release 1.4 run
- `r33 <r33.rst>`_: the top's endpoint comparison, and the Release 1.4.1 run
- `r34 <r34.rst>`_: the first error event after a core reset, and the settle ECO
- `r35 <r35.rst>`_: the Release 1.5 run
