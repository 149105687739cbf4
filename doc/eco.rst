Kit update ECO
==============

After sign-off the kit withdraws every two-input XOR and XNOR cell and the
lowest drive of each AO and OA family in each Vt, even where the family
has one drive only, and raises the capacitance of every signal layer by
10%. We apply the update to a copy of the installed kit at build time and
run the ECO on the signed-off database of each level. The frozen RTL,
scripts and databases stay as they are, so ``make`` still rebuilds the
signed-off design, and the ECO writes into ``build/eco/LEVEL``.

Updated kit
-----------

``make kit-update`` runs ``flow/kit_update.py`` into ``build/kit_update``:

- the SS, TT and FF Liberty of the RVT, LVT and SLVT cells, without the
  withdrawn cells (84 cells, 28 in each Vt), and the staging macro's view
  as it is
- the cells' LEFs without the withdrawn cells, so that a layout that
  still holds one cannot be read with them
- the extraction rules with the coupling and fringe capacitance of every
  metal table raised 10%, the resistance tables kept
- the layer and wire values of the flow with each capacitance raised 10%

The script lists what it removed and scaled, and stops on any line that
it cannot read. ``withdrawn.txt`` lists the withdrawn cells.

Replacements
------------

Each withdrawn instance is replaced in place, under its own name:

==================================== ==========================================
Withdrawn                            Replacement
==================================== ==========================================
AO21, AO22, AO32, AO221, AO331,      the next whole drive of the family (x2),
AO332, AO333, OA331, OA332, OA333    same pins
x1
AO211, AO222, AO31, AO322, OA221,    a wider family of the same kind, no larger
OA222, OA31                          than the cell, with inputs tied together
XOR2                                 AOI21xp5(a, b, NOR2xp33(a, b))
XNOR2                                OAI21xp5(a, b, NAND2xp33(a, b))
AO33, OA33, OA211, OA21, OA22        the AOI or OAI form and an INVx2
==================================== ==========================================

The families with a single drive have AOI and OAI forms in fractional
drives only, which the flow otherwise bars. With whole-drive pairs the
slice came out at 54.7% utilization on its frozen outline, above the
band of the Specification, and with the fractional drives at 53.8%. The
repair after the replacement upsizes them where timing needs it.
``flow/settings/eco.tcl`` holds the tables.

Steps
-----

``make eco-slice`` and ``make eco-top`` run the same scripts at both
levels, with the level's own settings. Each step saves a database.

======================== ======================================================
Database                 Step
======================== ======================================================
``1_unfilled``           the signed-off ``11_final.odb`` with fill and decap
                         cells removed
``2_replaced``           withdrawn instances replaced, changed cells legalized
                         with every unchanged cell locked
``3_repaired``           design rules, setup and hold repaired at SS and FF on
                         the updated Liberty and the raised wire values (at
                         the top setup alone), and legalized again the same
                         way
``4_groute``             the wires of every net on a new, resized or moved
                         cell destroyed, and those nets routed globally; the
                         step stops under the level's setup floor
``5_droute``             detailed route of those nets around the kept wires
``5_hold``               hold repaired on the extracted wires, in the slice to
                         8 ps at every end, at the top to 15 ps on functional
                         ends and 8 ps on scan hops with the input ports at an
                         ideal edge, and the changed nets routed again
``6_final``              fill, supply connections, DEF, netlist and GDS, and
                         the SPEF extracted with the raised rules
======================== ======================================================

The top's GDS takes in the ECO'd slice's GDS, and the top's ECO reads the
ECO'd slice's timing views, which are written one corner a session from
the constraints without their driving cells, as for the frozen slice.
Every step fails if a withdrawn instance is left, and ``make`` counts
them again in each ECO'd netlist with ``flow/eco_count.py``.

The global routes read the staging macros' clock nets shorter than
extraction does. On the slice this hid a read address that reached a
macro with 4 ps of hold at FF after routing, so one round of hold repair
follows on the extracted wires. It repairs only the ends under its
margin; padding every narrow end cost 1,100 buffers on the slice.

At the top the global routes also read the delay-buffered branches of the
tree late, so hold repaired there padded about 1,900 ends that met hold on
the extracted wires. The top repairs hold on the extracted wires alone,
as its own flow does (runs/, r22), and the element ports' buffers and the
nets they drive to setup-critical loads are held through that repair.

Sign-off
--------

``signoff/ssc_slice_eco.toml`` and ``signoff/ssc_top_eco.toml`` include
the same locked limits as the normal configurations and give every
corner the updated Liberty and extraction rules, and the platform the
updated cell LEFs. The synthesized netlist that sign-off compares with is
the level's own, with the same replacements (``flow/eco_netlist.tcl``).

The frozen check keeps ports, pins, pin order and outline. The ECO
replaces several thousand cells and moves their neighbours, so neither
logic nor placement can be kept. Its start is the signed-off DEF less the
instances of withdrawn cells (``flow/eco_start.py``), because sign-off
reads the start with the updated LEFs.

``make signoff`` runs both ECOs and their whole runs after the normal
runs.

Shift ECO (release 1.2)
-----------------------

The second ECO takes the staging macros out of scan shift. It is a
functional change made on the kit-updated, signed-off databases of
release 1.1, so rtl/ and the layout scripts of release 1.1 stay as they
are and still rebuild it. The RTL change is ``eco/staging_idle.patch``,
which ``make`` applies to a copy of rtl/ in ``build/shift_eco/rtl``. Both
levels' design descriptions of release 1.2 are written by ``make`` and
name that copy, and the patched slice is synthesized again as release 1.1
was, with the kit update's replacements, for sign-off's equivalence and
gate simulation.

The base has no spare cells, so this is an all-layer ECO with the
placement kept, not a metal-only one. ``flow/shift_eco.tcl`` adds, at each
of the nine staging macro wrappers of the slice:

- an inverter of the scan enable, fed from the net that drove the gates'
  test pins,
- an AND of that with each enable net that reaches a macro gate or the
  macro (three a wrapper, four where the write enable reaches the gate
  and the macro on separate buffered nets),
- a tie-low cell on both gates' test pins.

That is 46 cells a slice. They are placed beside the wrapper's read gate.
Fill and decap cells within 1.5 um of it give way (277 a slice), every
start cell is locked while the new cells are legalized, and fill returns
after routing. Only the 78 nets whose pins changed lose their wires and
are routed again. Detailed routing, fill, the GDS, extraction with the
updated rules and the timing views (one corner a session) follow
(``flow/shift_eco_route.tcl``).

The top keeps the kit update ECO's netlist, DEF, wires and SPEF. It reads
the new slice's abstract, which must equal the old one byte for byte, and
its timing views, and its GDS is merged again with the new slice's
(``flow/shift_eco_top.tcl``). No top change was needed.

Shift timing
~~~~~~~~~~~~

The ``shift`` mode of release 1.1 holds ``scan_en`` at 1 on the port. With
the macro gates' enables on ``scan_en`` that stops every macro clock at its
gate: on an edited slice netlist, 9 ``rclk`` pins came out unclocked and
1,516 endpoints unconstrained (r25). The shift ECO's constraints
(``constraints/ssc_slice_shift_eco.sdc`` and ``ssc_top_shift_eco.sdc``)
therefore hold the scan flip-flops' and the other clock gates' test pins
at 1 and leave the port free at the scan budget, 2 ns of the 10 ns period
with a minimum of 0. The macro pins stay clocked as though the gates were
open, which is pessimistic, and the new path from ``scan_en`` into the
gates is timed for setup and hold at every level and flat.

Sign-off
~~~~~~~~

``signoff/ssc_slice_shift_eco.toml`` and ``signoff/ssc_top_shift_eco.toml``
include the same locked limits and read the updated kit, as the kit
update configurations do. Their frozen tables start from the kit update
ECO's final DEFs. The slice keeps its ports, pins, pin order, outline,
placement and clock tree, and the top keeps its ports, netlist, logic,
clock tree, placement, pins, pin order and outline.

Metal-only ECO (release 1.4)
----------------------------

Release 1.4 makes two items of the specification (a ``DRAIN_TIMEOUT`` of
0 turns draining by age off, and ERR_STATUS gains LOST) on the spare cells
of the 1.20 GHz grade's base, so that only the masks of M1 to M4 and V1 to
V3 change. The RTL change is ``eco/age_lost.patch``, applied after the
shift ECO's patch to a copy. The layout change is a scripted stage at each
level on the signed-off base (``flow/metal_eco.tcl``), with its edit in
``flow/metal_eco/LEVEL.tcl``. The spare cells are described in the Spare
cells note.

Edit
~~~~

An edit moves pins between nets and adds nets, and takes only spare
cells. Every net it names is checked against the base's netlist before
the first move (its driver, or the function of its cone), so the edit
stops on a base that differs from the one it was written for.

========== ===================================================================
Level      Edit
========== ===================================================================
slice      Two spares of the group beside ``u_age.head_aged`` (3.8 um away).
           Each of the two OAI22s that select between the age compare and
           the timeout's zero test takes "slot valid and timeout != 0" on its
           valid input (a NOR2 and a NOR3 on the valid flops' inverted
           outputs and the zero test), and its zero-test input goes to the
           tie net.
top        Eleven spares of the group beside the APB slave whose flip-flop is
           on ``pclk``, and a NOR3 of the next group. The flip-flop holds
           LOST. The gates form the kept and set terms of LOST with its
           reset, move every reader of the old clear_info net to one that
           also waits for LOST, add LOST to the interrupt's OR and put it on
           bit 2 of the read data in a read of ERR_STATUS.
========== ===================================================================

Synthesis shares one age compare behind the stamp select, so the
compare's output lies on the slice's longest path into ``head_aged``. The
trial on the base (``make metal-eco-trial``, wires estimated from
placement) gave ``head_aged`` +85.0 ps before any edit, +41.4 ps with an
AND at the register's input and +46.1 ps with the compare gated, against
+85.1 ps with the valid side gated, which is the edit taken. The function
is the patch's, since a line that is not valid was never aged by the
compare.

At the top, the first edit added pins to four nets whose wiring runs on
M5 to M7 (the read decode, the APB reset, an address bit and the spare
flip-flop's output), and a branch to one of them came down from M5 on a
new V4 via. The edit now forms the read anew from the three terms of that
net's OR3 and takes the reset from a net below M5. Only the spare
flip-flop's own output, which the scan chain routes on M5, keeps wiring
above M4.

Route
~~~~~

The stage locks every cell, because the router's session removes fill
where it sees a need for room (at the top it removed 101,862 fill cells
in the first run), and holds every net that the edit does not change.
New nets, nets that lost a pin and nets whose wiring stays on M4 and
below lose their wiring and are routed anew on M2 to M4. A net that only
gained pins and runs above M4 keeps its wiring and gets branches to its
new pins. The stage fails if a cell was added, removed, moved or resized,
or if the route leaves a violation or any held net's wiring differs from
the base's DEF, and writes the changed nets beside the views.

A changed net laid beside a net with a weak driver slows that net. The
only scan flip-flop, SDFHx1, drives QN with 6.15 ps per fF at SS, and a
scan hop from QN has no buffer, so 0.2 to 0.4 fF of new load moved two
hops by 2 ps and more (r33). After its route the stage compares every
other net's capacitance with the base's, prices the change with the
driver's delay per fF from the slow Liberty files, and lists the nets over
0.8 ps. The top is routed in three rounds, each a stage of its own on the
base (``build/metal_eco/ssc_top/round1``, ``round2``, then the ECO). A
later round puts keep-outs one wire wide on the free stretches of the
tracks beside each net that the rounds before it listed, on M2 to M4 and
for the route only, and keeps them a cell row clear of the changed nets'
cells. A second route in one session moved two held nets' wiring, which
is why each round starts from the base. The slice takes one round.

Checks
~~~~~~

``signoff/ssc_slice_1200_metal_eco.toml`` and
``signoff/ssc_top_1200_metal_eco.toml`` include the locked 1.20 GHz
limits. Their frozen tables start from the base's final DEF, keep the
ports, base layers (every cell in its place, fill included), pins, pin
order and outline, and the slice's clock tree, and hold V4 and M5 and
above. Their equivalence is to release 1.4's RTL synthesized as the base
was, and their benches are release 1.4's.

The method was proved on one spare at each level under the frozen check.
In the slice this was the first edit, one gate at ``head_aged`` (runs,
r30). At the top, ``make metal-eco-dry-top`` moves one spare inverter's
input onto the ERR_STATUS write strobe and leaves its output open, so the
logic stays the base's. It then runs the frozen, slack, routing and
equivalence checks on a copy of the top ECO's configuration pointed at
that layout and at the base's design. This dry run was made after the
top's ECO, not before it (runs, r31). ``make signoff`` runs it after the
ECO's two whole runs.

``make metal-eco-setup-paths`` writes the five worst setup paths of each
level and flat after the ECO, beside ``make grade-setup-paths`` for the
base.

``make check-metal-eco`` runs the grade's routed checks on the ECO's files
(flat timing, SLVT, floorplans, clock, the shift of all 36 chains with the
base's chain lists), the list of spares taken, the RTL checks on release
1.4's RTL, and ``check-metal-eco-endpoints``. That check times each level
at SS for setup and FF for hold, base and ECO, on their own extracted
wires. Every endpoint that no changed net reaches must keep its slack
within 2 ps, and every endpoint must keep 0 or more. The endpoints that
the edit reaches are listed with both slacks.

The port budgets count from the register whose clock arrival lies
nearest the tree's mean, and a few tenths of a picosecond of arrival
change can make another register the reference, with another common
clock path. At the top this moved two scan outputs by 23 ps with their
paths unchanged (r30). The check therefore times the ECO against the
base's reference registers, from a copy of the constraints that names
them, and judges that timing. It also times the ECO against its own, and
lists every endpoint whose slack depends on the choice with both figures.

Settle ECO (release 1.5)
------------------------

After a core reset the error sender waits 16 cycles before its first
transfer. The input stage marked an error event that arrived in that
window as status bits alone, as if an earlier event were still crossing,
so the first error after a core reset lost its details, and a second one
merged into it. Release 1.5 takes no beat until the sender has settled:
``ssc_handshake_send`` gets a ``settled`` output, and the top gates the
input stage's accept enable with it. ``elem_ready`` then rises at the
23rd edge after ``rst_n`` rises instead of the seventh. The RTL change is
``eco/error_settle.patch``, which touches only ``ssc_top`` and
``ssc_handshake_send`` and applies to copies of release 1.2's RTL (the
943 ps product and the grade's spare base) and of release 1.4's (the
grade's metal-only ECO). The bench patches ``eco/error_settle_bench.patch``
and ``eco/error_settle_lost_bench.patch`` add the test ``reset_error`` to
copies of the two top benches. Only the top changes, so every slice keeps
its layout and views.

Each product's top takes the change as a stage on its signed-off
database (``flow/settle_eco.mk``), with the edit's nets named as in that
database's netlist and checked against their drivers before the first
move:

=================== ============================================================
Top                 Edit
=================== ============================================================
943 ps product      A new NAND2 of ``u_flush.state_q[1]``'s QN and the AND5 that
                    reads "out of reset and settled" from the settle count drives
                    the B input of the OR3 ahead of ``elem_ready_q``, in place of
                    the old NAND2, whose two other readers keep it.
1.20 GHz spare base A spare INV and NOR2 of group 32 form "flush idle, out of
and metal-only ECO  reset and settled" from ``net11145`` and ``_13099_`` and take
                    ``net11145``'s place at the AND3 ahead of ``elem_ready_q``.
=================== ============================================================

The 943 ps top has no spares. ``flow/settle_eco.tcl`` locks every cell,
removes the fill and decap cells within 1.5 um of the OR3 (53), legalizes
the new gate into the freed sites, routes the four changed nets on M2 to
M4 with every other net held, and fills again. It fails if any start
cell other than fill changed or any held net's wiring differs from the
start's DEF. It reads the updated kit as the grade does, as a platform
folder.

The grade's two tops take the same edit through the metal-only ECO's
stage (``flow/metal_eco.tcl``, edit ``flow/metal_eco/settle_ssc_top.tcl``),
each in three rounds with keep-outs as the metal-only ECO's top. The
edit reads ``_13099_``, the inverse of the settled term, because its
wiring stays on M4 and below, while ``_13100_`` runs up to M7 and a new
branch there would change the upper masks. It takes no spare of groups
36 and 37, which the metal-only ECO's edit uses, because on the
metal-only ECO a gate there made the router move held wiring. For the
same reason the settle edit comes after the metal-only ECO's edit, not
before it or in one session with it.

Checks
~~~~~~

``signoff/ssc_top_settle_eco.toml`` starts its frozen table from the
943 ps product's top and keeps ports, clock tree, placement, pins, pin
order and outline. ``signoff/ssc_top_1200_settle_eco.toml`` and
``signoff/ssc_top_1200_metal_settle_eco.toml`` start from the spare base
and hold V4 and M5 to M9, as the metal-only ECO does. Each proves its
netlist equal to release 1.5's RTL synthesized as its start was
(``flow/settle_rtl.mk``) and runs release 1.5's bench, ``reset_error``
included.

``make check-settle-eco`` runs the start's routed checks on each new top
(flat timing, SLVT share, floorplan, clock report, the shift of all 36
chains with every staging macro idle, and at the grade the spares
taken), the reset and latency runs on release 1.5's RTL, and the
endpoint comparison of the metal-only ECO against each new top's start:
the 943 ps product against the shift ECO's top, the spare base with the
edit against the spare base, and the metal-only ECO with the edit against
the metal-only ECO and against the spare base, with both edits' nets as
changed.
