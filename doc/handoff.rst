Hand-off views
==============

Each level, ``ssc_slice`` and ``ssc_top``, is handed over as one set of
views written from its routed database. ``make handoff`` writes the
slice's set and then the top's into ``build/handoff/SET/LEVEL/``, and
``make check-handoff`` checks both. The set ``frozen`` is the design
before the kit update ECO and is the default of ``HANDOFF_SET``. The
ECO's set comes from the same rules with the ECO's databases named:

::

   make handoff-eco
   make check-handoff-eco

which name the set ``eco``, the ECO's folders, its final database
``6_final`` and the updated kit (``HANDOFF_SET``, ``HANDOFF_SLICE_DIR``,
``HANDOFF_TOP_DIR``, ``HANDOFF_DB`` and ``HANDOFF_KIT``). That set is
timed on the updated kit's Liberty and extracted with its raised rules.
The set after the shift ECO of release 1.2 is ``shift_eco``, written by
``make handoff-shift-eco`` and checked by ``make check-handoff-shift-eco``.
It also names the shift ECO's constraints (``HANDOFF_SDC_SUFFIX``).

The views are written from the routed database as it stands. The
targets build no layout stage and fail on a missing source file. A
signature of their inputs' content (the source database, netlist, DEF
and GDS, the scripts, the settings and the constraints) decides when a
set is written again.

Files
-----

==================== ====================================================== ==================================
File                 Contents                                               Mode and corner
==================== ====================================================== ==================================
``LEVEL.gds``        layout, for the top with the eight slices merged in    none
``LEVEL.v``          routed netlist, without fill, decap and tap cells      none
``LEVEL.def``        routed DEF with fill, taps and supply nets             none
``LEVEL.lef``        abstract: signal and supply pins, and every layer      none
                     in use blocked over the whole die
``LEVEL_SS.lib``     timing model of the routed level                       func and shift arcs, SS
``LEVEL_TT.lib``     timing model                                           func and shift arcs, TT
``LEVEL_FF.lib``     timing model                                           func and shift arcs, FF
``LEVEL_SS.spef``    extracted wires of the routed level                    SS
``LEVEL_TT.spef``    extracted wires                                        TT
``LEVEL_FF.spef``    extracted wires                                        FF
``LEVEL_func.sdc``   the constraints of the functional mode, as read        func
``LEVEL_shift.sdc``  the constraints of scan shift, as read                 shift
``LEVEL_pins.csv``   pin order                                              none
``MANIFEST.txt``     sha256 and size of every file, the sources and the     none
                     commit
==================== ====================================================== ==================================

The GDS, netlist and DEF are copies of the final stage's files, which
sign-off reads. ``sha256sum -c MANIFEST.txt`` in the set's folder checks
the files against the manifest. Each file's size in bytes is given on a
comment row (``# Size ssc_top.v 3790853``), which ``sha256sum`` passes
over. The manifest also gives the sha256 of each source file and the
commit of the scripts, with a note when the working tree held
uncommitted changes.

How they are made
-----------------

Each level takes five sessions of the layout tool, all on its routed
database:

- One session for each corner (SS, TT, FF) reads only that corner's
  Liberty, extracts the wires, and writes the corner's SPEF and timing
  model. With several corners loaded, a model would carry the slow
  corner's clock-to-output at every corner. The SS session also writes
  the abstract and the pin order, ahead of extraction.
- One session for each mode (func, shift) reads SS, TT and FF together
  with the SPEF of each, reads the level's SDC in that mode with the clock
  tree marked as built, and writes the constraints back with
  ``write_sdc``.

The top's sessions read the slices through the slice views of the same
set, so the top's timing model and constraints rest on the slice's
models at the same corner.

Timing models
-------------

We write one model for each corner that holds the arcs of both modes.
The func constraints are read without their driving cells, and the case
analysis on ``scan_en`` is then removed, so the model has setup and hold
arcs on ``scan_en`` and every ``scan_in`` beside the functional ones. A
model written in func would lose the shift paths, and one written in
shift would lose the functional paths behind the scan multiplexers.

The constraints hold ``scan_en`` by case analysis in each mode, at 0 in
func and at 1 in shift. At the top that constant reaches each slice's
``scan_en`` pin, so its arcs drop out in both modes. The ``scan_in``
arcs stay in func too, where the scan ports' budgets of 20% of the
period time them. That check is a little pessimistic, since the slice
ignores ``scan_in`` with ``scan_en`` low.

- Clocks are propagated through the routed tree on extracted wires. The
  clock pins carry ``min_clock_tree_path`` and ``max_clock_tree_path``
  arcs with the built tree's latency, and every setup, hold and
  clock-to-output arc counts from the clock port, so the tree is already
  in them. No clock latency is to be set on the instance.
- The driving cells of the constraints are left out, because the model
  would count the driver of the clock port into every arc.
- The 5% derates of the constraints, and the 10% of the staging macro,
  are in the arcs. A derate that the integrator applies to the
  instance's arcs comes on top of them, which makes the clock-to-output
  arcs pessimistic by that derate.
- Path exceptions that name ``-to`` or ``-through`` points are not in
  the model, so where they relax a path the model is tighter than the
  constraints. The reset inputs of the top have setup arcs and no hold
  arcs, as their false path for hold gives.
- The staging macro has a typical view only, so every figure that rests
  on it, at every corner, is an estimate.

Parasitics
----------

The kit's extraction rules hold a single RC model, so the SPEF of every
corner carries the same resistance and capacitance. The corner shows only in
the Liberty that each SPEF is timed with. Each corner's session extracts
the database again, and two extractions can differ in the last digit of
a coupling value and in the splitting of a few nets, which changes the
files' sha256 but not their timing. Every corner's SPEF is handed over, TT
included, although sign-off times only SS and FF.

Assumptions at the ports
------------------------

The views rest on the following conditions at the ports. An integrator
who times the block otherwise should expect other figures.

============================ =============================================================
Item                         Assumption
============================ =============================================================
Input drive, timing models   ideal edges: the models are written without driving cells
Input drive, SDC             ``BUFx4_ASAP7_75t_L`` (Y) on every input, named from the SS
                             library
Output load                  5 fF on every output, in the SDC and the models
Input and output budgets     from the register nearest the mean clock arrival, named by
                             ``-reference_pin`` (``elem_`` 425 ps, ``l2_`` 380 ps, ``apb_``
                             5 ns, scan ports 20% of the period in func)
Clock at the slice's pin     none set: the slice model's clock tree arcs carry its own
                             insertion (143 to 195 ps at SS, 96 to 136 ps at FF over
                             the input slew range), and the top's tree reaches the
                             slices' pins 235 to 241 ps after ``clk`` at SS
Clock at the top's pin       ideal edge at ``clk`` and ``pclk``; the tree is in the arcs
Power                        VDD and VSS from the top's M9 straps at the 154 bump
                             sites listed as power sources in the top's sign-off
                             configuration (16 um pads, points every 2 um along the
                             strap); each slice draws its own supply through its M6
                             pins, and the top's IR figure gives each slice one node
Staging macro                typical view only, used at every corner, with its cell
                             delays derated by 10% (early 0.90, late 1.10) and its setup
                             and hold checks grown by 10%
============================ =============================================================

Hold at the input ports was repaired at an ideal input edge, which is the
earliest arrival that any driver gives, so the models hold their hold
arcs with the integrator's own driver as well as with none. The sessions
of each set, written on commit 1c6b3b4, read the following worst slack
(ps), from their logs in ``work/LEVEL``, with hold at FF and setup at SS:

========== ===================================== ========== ========= ========== =========
Set        Session                               Slice      Slice     Top        Top
                                                 setup      hold      setup      hold
========== ===================================== ========== ========= ========== =========
``frozen`` views, without driving cells          +143.4     +9.5      +106.2     +10.9
``frozen`` func, with driving cells              +143.4     +9.5      +98.0      +10.9
``frozen`` shift, with driving cells             +7,700.6   +9.5      +384.6     +10.9
``eco``    views, without driving cells          +134.3     +10.0     +110.2     +10.9
``eco``    func, with driving cells              +134.3     +10.0     +102.4     +10.9
``eco``    shift, with driving cells             +7,701.5   +10.0     +361.7     +10.9
========== ===================================== ========== ========= ========== =========

Sets before and after the ECO
-----------------------------

Both sets have the same files, ports, pins, pin order, outline and
abstract. The set ``eco`` differs in the following:

- its netlist, DEF and GDS hold the kit update's replacements (no
  two-input XOR or XNOR and no lowest-drive AO or OA cell) and the hold
  cells and resized cells that the ECO added
- its Liberty is timed, and its SPEF extracted, on the updated kit, with
  10% more wire capacitance
- its setup margins differ (slice +134.3 ps against +143.4 ps in the
  views sessions, top +110.2 ps against +106.2 ps), and hold rises to
  +10.0 ps in the slice and stays at +10.9 ps at the top
- its manifest names the ECO's final databases (``6_final``) as sources

Changes in release 1.1
----------------------

The views of release 1.1 have the files, ports, pins, pin order, outline,
abstract and constraints of release 1.0. What changed is inside the
levels:

- the netlists, DEFs and GDS hold the new scan order (chains by clock
  gate, runs by clock leaf) and far fewer hold cells (slice 631, top
  2,494, against 2,553 and 6,728), so instance names of hold, repair and
  scan repeater cells differ from release 1.0's
- scan chain lengths of the top's ``clk`` chains are 1,727 to 1,730 flops
  (1,728 each before); the slice's chains keep 1,493 and 1,494
- the timing models carry the new clock tree: the slice's registers are
  clocked through leaves in a new order, and the top's gated groups
  through gates of new sizes (ICGx1 in SLVT), so clock tree arcs and the
  slack above changed
- the SPEF carries the new wiring; every corner still carries the same RC

Constraints
-----------

The SDC files are the level's constraints as the timer reads them on the
routed design, so the integrator needs none of the project's variables
or helper scripts. Port budgets count from the register whose clock
arrival lies nearest the mean at SS and FF, which the files name with
``-reference_pin``. These files are read with the level's netlist and
SPEF and with propagated clocks, which they set. The driving cells name
the slow corner's library. At the top, the slices' constraints are not
read: the slice views stand in for them.

Pin order
---------

``LEVEL_pins.csv`` begins with a line that names its generator, followed
by the column names ``port,direction,layer,edge,x_um,y_um``. Each row is
one pin shape of a signal port with the centre of the shape in um. Rows
go edge by edge (N, E, S, W), by increasing x on the north and south
edges and by increasing y on the east and west edges. Each pin's edge is
the die edge that its shape touches, and a shape that touches none or
two stops the run. The supply pins are not listed, and they are in the
abstract and the DEF.

Checks
------

``make check-handoff`` fails unless, for each level:

- every file of the table is present and not empty, and the folder holds
  no other file
- the ports of the netlist, with their directions, equal the signal pins
  of the abstract, of the pin order, of the DEF and of each timing model
- each pin order row lies on its edge, in order, on a layer that the
  abstract gives the pin
- each timing model is the level's only cell, and every clock pin has
  its clock tree arcs
- the netlist's instances equal the DEF's components, less fill, decap
  and taps
- each SPEF names the level and holds nets
- each SDC names only the level's ports, and only pins of the netlist's
  instances, and holds ``scan_en`` at 0 in func and at 1 in shift, or
  for the set ``shift_eco`` leaves the port free in shift and holds
  every test pin but the staging macro gates' at 1
- each SDC is read by the timer on the level's netlist without an error
  or a warning, with the SS cell Liberty of the kit that the sessions
  read and, at the top, the slice's SS model of the same set
- the log of each of the five sessions holds its setup and hold wns at
  every corner that it times, and none of them is negative
- the manifest names the commit and the sources, lists every file, and
  each file still has its listed size and sha256

The check reads the set as it stands, with the session logs in
``work/LEVEL``, and builds nothing.

Set after the shift ECO
-----------------------

The set ``shift_eco`` of release 1.2 has the files, ports, pins, pin
order, outline and abstract of the set ``eco``. The slice's abstract is
the same file byte for byte. It differs in the following:

- the slice's netlist, DEF and GDS hold the 46 cells of the shift ECO
  (an inverter, three or four ANDs and a tie-low at each staging macro
  wrapper), and fill gave way to them; the top's netlist, DEF and SPEF
  are the set ``eco``'s, and its GDS holds the new slice
- the slice's timing models carry the new path from ``scan_en`` into the
  macro gates, as setup and hold arcs on ``scan_en`` against ``clk``
- the shift SDC of both levels leaves ``scan_en`` free at the scan budget
  and holds every scan flip-flop's and clock gate's test pin at 1 (6,176
  in the slice), all but the staging macro gates', whose test pins are
  tied low. An integrator who holds ``scan_en`` at 1 in shift stops the
  macro clocks at their gates and leaves the macro pins unchecked.
- the func figures of both levels are those of the set ``eco``; shift
  setup in the slice's session falls from +7,701.5 to +7,446.7 ps, on
  the new ``scan_en`` paths

Set of the 1.20 GHz grade
-------------------------

The set ``1200`` is the 1.20 GHz grade of release 1.3, written by ``make
handoff-1200`` from the grade's final databases (``11_final`` under
``build/g1200``) and checked by ``make check-handoff-1200``. It is timed
on the updated kit, extracted with its raised rules, and reads the
grade's constraints (``constraints/LEVEL_1200.sdc``), so its func models
and SDC are at 833 ps. Its shift SDC is that of the shift ECO: ``scan_en``
free at the scan budget and every other test pin held at 1.

The set has the files, ports, pin order and outline of the set
``shift_eco``. Every pin of both levels stands where it stands there,
which ``make check-grade-pins-top`` and ``check-grade-pins-slice`` check
on the DEFs. The netlists, DEFs, GDS, SPEF and timing models are the
grade's own, since both levels were built anew from synthesis. An
integrator takes the grade into a 943 ps slot by replacing the whole set.

From release 1.4 the set ``1200`` is the spare base. Each level also
carries ``LEVEL_spares.txt``, the list of its spare cells (instance,
cell, location in um, state), written by ``make check-grade-spares``. The
check (``--spares``) holds every listed spare to the DEF, with its cell
and place.

Set after the metal-only ECO
----------------------------

The set ``1200_metal_eco`` is written by ``make handoff-1200-metal-eco``
from the ECO's final databases (``build/metal_eco``) and checked by
``make check-handoff-1200-metal-eco``. It has the files, ports, pin order
and outline of the set ``1200``. Its netlists, DEFs, GDS, SPEF and timing
models are the ECO's, and its spare lists hold the spares that the ECO
left: 390 in the slice and 501 at the top (the slice's ECO took 2, the
top's 12 gates and one flip-flop). The ECO changed only M1 to M4 and V1
to V3, so an integrator who has the base's masks needs those eight.

Sets after the settle ECO
-------------------------

Release 1.5's products have a set each, written from the settle ECO's
final databases and checked by the matching ``check-`` target:

========================== ========================================= ===================================
Set                        Written by                                Sources
========================== ========================================= ===================================
``settle_eco``             ``make handoff-settle-eco``               the shift ECO's slice,
                                                                     ``build/settle_eco/ssc_top``
``1200_settle_eco``        ``make handoff-1200-settle-eco``          the grade's slice,
                                                                     ``build/settle_eco/g1200/ssc_top``
``1200_metal_settle_eco``  ``make handoff-1200-metal-settle-eco``    the metal-only ECO's slice,
                                                                     ``build/settle_eco/metal/ssc_top``
========================== ========================================= ===================================

Each has the files, ports, pins, pin order, outline and abstract of the
set it replaces (``shift_eco``, ``1200`` and ``1200_metal_eco``). The
slice's files are that set's, since the settle ECO changes no slice. The
top's netlist, DEF, GDS, SPEF and timing model are the settle ECO's. The
grade's two sets list the spares left at the top: 512 on the spare base
and 499 on the metal-only ECO. Both grade layouts differ from the spare
base in M1 to M4 and V1 to V3 only.
