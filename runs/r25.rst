r25: shift ECO, staging macros idle in scan shift
==================================================

Release 1.2 takes the staging macros out of scan shift by a functional
ECO on the kit update ECO's databases of r22 (doc/eco.rst). This record
covers the checks made before the ECO was built, the ECO itself, and
its first sign-off runs.

**Shift timing before the build.** The ECO's gates were edited into a
copy of the kit-updated slice netlist (an inverter, the ANDs and a
tie-low at each wrapper) and timed in ``shift`` at SS, without wires. With
the constraints of release 1.1, which hold ``scan_en`` at 1 on the port:

::

   Warning: There are 9 unclocked register/latch pins.
   Warning: There are 1516 unconstrained endpoints.

The unconstrained ends are 576 ``wdata_in``, 576 ``wmask_in``, 54
``waddr_in`` and 54 ``raddr_in`` macro pins and 256 flip-flops behind the
macros' read data. Release 1.1's own netlist gave neither warning. With
the shift ECO's constraints (test pins held at 1, ``scan_en`` free at the
2 ns scan budget) the edited netlist gave neither warning either, and its
worst shift path was ``scan_en`` into a read gate's enable, +7,643 ps.

**Enable paths.** On release 1.1 after the kit update, the 36 gate and
macro enable ends of a slice had at least +162.5 ps of setup at SS (the
mask macro's ``ren_in``) against a worst of +134.3 ps in the same session,
and at least +24.0 ps of hold at FF, so one AND in front of them needs no
repair.

**The ECO.** ``make shift-eco-slice shift-eco-top`` took under a minute:

::

   report: 277 fill and decap cells removed for 46 new cells
   report: start cells moved 0
   report: 78 nets to route again
   report: router violations 0, antenna violations 0
   report: SS setup wns 134.3 tns 0.0 hold wns 31.2 tns 0.0
   report: FF setup wns 251.8 tns 0.0 hold wns 10.0 tns 0.0

The first sign-off run of the slice failed ``parasitics`` (69 nets without
parasitics) and could not run ``power`` and ``ir`` (441 names not found),
because the new cells were created with plain brackets where the database
escapes them, so sign-off's own extraction named them in a form its power
run did not find. The cells now take the escaped form (commit 6c17150),
with the same Verilog names, and the next whole run passed. The top's
first whole run passed 29 checks and failed ``frozen``: its DEF was a
byte copy of the kit update ECO's, which the check refuses as the final
layout itself. The top stage now writes its DEF from the layout as read on
the new slice abstract (commit 8f62634); it differs only in the order of
group members, and ``--only frozen,goals`` then passed with no change.

::

   SIGNOFF PASS ssc_slice_shift_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ssc_top_shift_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

============================== ============ ============ =============
Figure                         Kit update   Shift ECO    Change
                               ECO (r23)    (r25)
============================== ============ ============ =============
Setup at SS, slice             +144.4 ps    +143.9 ps    -0.5 ps
Setup at SS, top               +108.9 ps    +108.9 ps    0
Setup, flat func SS            +95.9 ps     +95.7 ps     -0.2 ps
Hold at FF, slice / top        +9.8 / +9.5  +9.8 / +9.5  0
Hold at FF, flat               +10.0 ps     +10.0 ps     0
Setup, flat shift SS           --           +355.8 ps    --
Power, slice                   44.631 mW    44.644 mW    +0.03%
Power, top with slices         383.42 mW    383.53 mW    +0.03%
IR drop, slice / top           0.45 / 1.82% 0.45 / 1.82% 0
Slice utilization              52.83%       52.86%       +0.03 points
Clock insertion, skew (flat)   446.6, 35.8  446.6, 35.8  0
SLVT share, design             --           3.43%        --
============================== ============ ============ =============

Sign-off's frozen figures: the slice added 46 cells and removed, resized
and moved none, with 84 nets routed again; the top added, moved and
rerouted nothing. Both are now goals of the configurations.

**Own checks.** ``make check-shift-eco`` passed (3 minutes): flat timing
with the shift ECO's constraints, the SLVT share, the slice floorplan
(52.86%), the clock report, the idle shift of all 36 chains (0 of 144
macro clock pins with an edge, every enable low), the same shift on
release 1.1's netlists failing as it must (144 of 144 pins, 498,240
edges; ``ren_in`` not low at 101,314 edges and ``wen_in`` at 158,528), the
capture check of five slice loads, the RTL idle bench (165,577 read and
121,014 write edges with a port enable high while ``scan_en`` was high,
2,100 and 1,568 first edges after a fall with it high, no wrong edge),
its 18 mutants (all killed), and both equivalence proofs with their
fault runs (6,194 stores and 1,296 macro pins each; the second proof
fails on release 1.1's netlist at ``g_data[5].u_sram.u_macro.wen_in``).
``make check-handoff-shift-eco`` passed for both levels.

**Slice power by group.** Sign-off's power of the slice, on its
functional workload at TT. Release 1.0 was measured again for this table
from its own build (``--only power``, 44.308 mW as recorded in r20).

================ ========= ========= ========= =========
Group (mW)       1.0       1.1       1.1 ECO   1.2
================ ========= ========= ========= =========
Clock            2.814     2.928     2.961     2.961
Sequential       3.266     3.308     3.325     3.326
Combinational    3.417     3.424     3.517     3.531
Macro            34.812    34.813    34.827    34.827
Total            44.308    44.473    44.631    44.644
Leakage, within  1.216     1.222     1.224     1.224
================ ========= ========= ========= =========

Release 1.1's rise of 0.165 mW over 1.0 is almost all clock (+0.114 mW,
4%) and sequential (+0.042 mW) power. Its slice tree drives the leaves
with BUFx12f where release 1.0 used BUFx8 (252 and 37 against 179 and
97, with 26 and 25 BUFx16f) and its clock gates are larger and more often
SLVT (80 SLVT gates against 30), so the same registers are
clocked through stronger, higher-capacitance cells. Combinational power
and leakage barely move, and the macros not at all. Release 1.2 adds
0.013 mW, in the new gates.

**Shift power.** ``make check-shift-power`` (12 minutes) ran the shift of
all 36 chains on release 1.1's kit-updated netlists and on the shift
ECO's, dumped 200 cycles of steady shift from each, and priced each dump
flat at TT and 10 ns:

::

   group                          before      after     saving
   clock                           5.590      5.238      0.352
   macro                          38.851      0.000     38.851
     clock pins, internal         38.736      0.000     38.736
   total                          73.971     34.771     39.201
   macro clock pins: 144, rising edges in the window before 28800, after 0
   measured saving 39.201 mW, +1.3% against the earlier estimate
   one slice (u_slice0, 26653 cells after): before 8.850 mW, after 3.951 mW, saving 4.900 mW

The one-slice line was added after that run (commit fe900b0) and was
computed on the same dumps. Both figures are estimates, since the macro
has a typical view only.

**Not run for release 1.2.** No further DRC draws beyond each whole run's
default, and no gate-level run of the locked benches with ``scan_en``
toggling (the gate simulations hold it at 0, as sign-off's do).
