Spare cells
===========

From release 1.4 the base of the 1.20 GHz grade carries spare cells at
both levels, so that a late logic fix can be made by changing metal and
via masks only. Every change before it (the kit update, the shift ECO)
placed new cells and needed every mask again. The base is otherwise built
as in release 1.3: from synthesis of release 1.2's RTL on the updated kit,
in the same outlines, with the top's pins at release 1.2's positions and
the slice's pins as in release 1.3.

The group
---------

One group is used everywhere. It holds general-purpose gates that the kit
update kept, so that no two-input XOR or XNOR and no lowest-drive AO or OA
cell is among them.

=========================== ===== ===========================================
Cell                        Count Use
=========================== ===== ===========================================
NAND2x1, NAND3x1            1, 1  two- and three-input NAND
NOR2x1, NOR3x1              1, 1  two- and three-input NOR
INVx1, INVx2                1, 1  inverters; one of them selects the mux
BUFx2                       1     buffer
AOI21x1, AOI22x1            1, 1  AND-OR-invert
OAI21x1, OAI22x1            1, 1  OR-AND-invert
AO22x2                      1     2:1 multiplexer, with one of the inverters
SDFHx1                      1     scan flip-flop
TIELOx1                     1     ties every gate input of the group
=========================== ===== ===========================================

All cells are LVT, 14 to a group, 1.75 um2 in all. The kit has no
multiplexer cell, so the AO22 with an inverter on its select serves as
one. The fractional drives are barred in the layout flow, so the group
uses the x1 gates as the logic does.

Each gate input is tied low by the group's tie cell and each gate output
is left open. The gates, the tie cell and the tie net are don't-touch,
so that repair keeps them. The flip-flop is not don't-touch, because the
tree builder stops on such a register. Its functional input is tied low,
its clock pin is on the ungated clock of its area and its scan enable on
``scan_en``, and it is stitched into a chain like any other register. An
ECO that takes it therefore leaves it on its chain, and the design stays
full scan. Repair may size it like other registers.

Count and placement
-------------------

The groups are placed after global placement, before the scan chains are
stitched, so that detailed placement legalizes them with the rest and the
flip-flops join the chains. Each group starts in two rows about its centre.
The centres come from a rule on the floorplan, which names no cell:

- a regular grid over each region of standard-cell rows, fine enough that
  every point of the rows is within the level's distance of a centre.
- further groups over the control logic, each control area's registers
  split into runs along its longer side with one group at the centre of
  each run.

========================= ======================= ========================
Item                      ``ssc_slice``           ``ssc_top``
========================= ======================= ========================
distance to a group       20 um                   30 um
grid                      5 x 3 over the rows     9 in each port band,
                          above the macros        13 along the spine,
                                                  5 up the input column
farthest point on grid    16.6 um                 27.3 um (bands), 28.2 um
                                                  (spine), 27.7 um (column)
control areas             age 5, CAM control 4,   APB slave 1, dispatch 1
                          drain control 4
groups                    28                      38
flip-flop clock           ``clk``                 ``clk``; ``pclk`` for the
                                                  APB slave's group
========================= ======================= ========================

The slice's control areas are given by their registers: every register of
``u_age``; the free-line, count, full, open and recheck registers of
``u_cam`` (not its tags); and the line, slot, valid and last registers of
``u_drain`` (not its data). The input registers and the reset
synchronizers fill the top's input column, whose grid covers them.

The port bands at the top hold only the L2 port buffers and no register,
so their 18 groups leave out the flip-flop. In the first build with
flip-flops there, the tree that feeds the top's registers reached out to
both edges of the die: the top's registers came 65 ps later and missed
hold at FF by up to 30 ps. A spare flip-flop 100 um from any clock branch
would also need a new clock route to be of use.

The slice has 392 spare cells and the top 514, 1.49% and 1.79% of their
other standard cells. The top needs more than 1.5% because the two port
bands are 490 um long and 2 um high: at 30 um they need 9 groups each
wherever the groups are placed.

Area
----

Release 1.3's slice used 53.92% of its core, and the spare cells add
49 um2 (0.41 points). The area comes back out of the clock network and
the repair, not the logic:

- the tree builder had sized 148 of the slice's 220 clock gates to the
  x5.33 to x8 cells to drive their registers directly, at twice the
  synthesized gates' area. Without those cells the larger register
  groups get leaf buffers, and the gates' area falls from 114 to 65 um2.
- each repair of setup first swaps cells to faster thresholds of the same
  footprint, and sizes and buffers only what is left below 40 ps. An
  ASAP7 SLVT cell has its LVT twin's footprint, so this costs no area.

The cell counts are reported with and without spares, and the size
estimates are compared without them.

Spares by kind
--------------

As ``make check-grade-spares`` reports them on the base (runs, r29). All
cells are of the L threshold; names drop ``_ASAP7_75t_L``.

============================================ ================ ================
Kind                                         ``ssc_slice``    ``ssc_top``
============================================ ================ ================
INVx1, INVx2, BUFx2                          28 each          38 each
NAND2x1, NAND3x1, NOR2x1, NOR3x1             28 each          38 each
AOI21x1, AOI22x1, OAI21x1, OAI22x1, AO22x2   28 each          38 each
TIELOx1                                      28               38
scan flip-flops SDFHx1 / x2 / x3 / x4        27 / 1 / 0 / 0   15 / 3 / 1 / 1
all spares                                   392 (49.0 um2)   514 (60.1 um2)
other standard cells                         26,397           28,749
============================================ ================ ================

The flip-flops are placed as SDFHx1. They are left free of don't-touch,
since the tree builder stops on a don't-touch register, and the flow's
repair sized six of them up: ``spare_10_flop`` in the slice, and
``spare_18_flop``, ``spare_27_flop`` (x3), ``spare_28_flop`` (x4),
``spare_31_flop`` and ``spare_33_flop`` at the top. Each stays on its
chain with its functional input tied, and serves as a spare of its
drive.

Checks
------

``make check-grade-spares`` reads each level's final DEF. It fails unless
every group holds the group's cells, every standard cell lies within the
level's distance of a group's centre, every gate input of a spare is on
its group's tie net with its output open, and every spare flip-flop has
its clock, scan enable, scan input and scan output connected. It writes
the spare list (instance, cell, location) that the hand-off set carries,
and reports the spares by kind and their share of cells.

Spares taken
------------

================================ ============================== =====================
Layout                           Spares taken at the top         Left at the top
================================ ============================== =====================
metal-only ECO (release 1.4)     12 gates and the flip-flop of  501
                                 group 36, a NOR3 of group 37
spare base with the settle edit  INVx1 and NOR2x1 of group 32   512
(release 1.5)
metal-only ECO with the settle   both of the above              499
edit (release 1.5)
================================ ============================== =====================

The slice's metal-only ECO took 2 spares and leaves 390. The settle edit
changes no slice. ``make check-metal-eco`` and ``make check-settle-eco``
write each layout's spare list for its hand-off set.
