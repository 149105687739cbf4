Design review
=============

The plan was reviewed twice before design work, each time by readers
who had only the requirements and the plan. Every finding below came
with a failing case and changed the plan. The last column names the
test or run that covers it. Where a test is not yet built the row says
so.

First review
------------

== ======== ============================================= ============================================= =====================================
#  Severity Failing case                                  Fix                                           Covered by
== ======== ============================================= ============================================= =====================================
1  high     One mask read port served the full test of    An allocating element does not read the mask  Slice bench ``workload`` (two and
            every element and every drain, 1.5 reads a    (its mask is its byte enables). The drain has eight elements a line); assertion
            cycle at two elements a line, so a slice fell priority on the port.                         that merge and drain never read the
            to 0.67 elements a cycle.                                                                   port together
2  high     A full-drained line reallocated and hit in    The full test of an element whose predecessor Slice bench ``realloc``; four-state
            the next cycle read the old occupant's mask   is on the same line uses the forwarded mask,  check of the top
            and tested full with 16 bytes; at power-up    never the macro.
            the read is X.
3  high     Two elements a line at one a cycle with a     The oldest open line is also aged while fewer Top bench ``workload`` at the largest
            large timeout: every line is live before any  than four lines are free (sixteen since the   timeout; the same workload at LINES
            ages and each miss waits for a free line.     finding in verification below).               48 (``check-lines48``)
4  high     Two misses in consecutive cycles took one     The two lowest free lines are registered. See Slice bench ``misses``; pipeline
            line and the first store was lost.            also case 1 of the second review.             model
5  high     Gated line state whose gate is closed in      Every clock gate is forced open while its     Top bench ``reset_core``; reset runs
            reset never sees the synchronous reset, so    domain is in reset.                           from random start
            random lines drain after reset.
6  medium   A core reset while beat 1 waits leaves the    Each beat is a complete masked write with its Top bench ``reset_core`` (core reset
            bank with half a line.                        own address; the banks share ``rst_n``.       in each cycle of a two-beat write);
                                                                                                        integration notes
7  medium   A flush raised with a valid beat let a slice  The beat belongs to the flush; the marker     Top bench ``flush``
            report done before that beat arrived.         follows it down every channel.
8  medium   A second dispatch wave lands at edge 8, so a  No spine stage; edge 8 is kept for the second ``check-latency`` (7 and 8 edges)
            spine stage would break the bound.            wave.
9  high     Free-running macro clocks cost 5.7 mW each    Each macro clock pin is gated by its port's   Sign-off power and IR at both levels
            and broke the first IR split.                 enable; the split is 2.2% top, 0.8% slice.    (not yet run)
10 medium   A 40 um spine holds the eastward bus at 66%   A 48 um spine, and network stages laid out as Top global route and its congestion
            before straps, and a bit-order butterfly      a tree toward their channels.                 map (not yet run)
            sends wires back west.
11 medium   The macro pins cannot face the logic in one   R0 and MY pairs face shared 8 um channels;    Slice global route and layout picture
            row of a 112 um slice, and a 4 um channel     the slice is about 118 x 88 um.               (not yet run)
            holds too few tracks.
== ======== ============================================= ============================================= =====================================

Second review
-------------

== ======== ============================================= ============================================= =====================================
#  Severity Failing case                                  Fix                                           Covered by
== ======== ============================================= ============================================= =====================================
1  high     Lines 5 and 9 free, then line 2 freed: a miss A miss takes f0 unless f0 is the line the     Slice bench ``misses``; pipeline
            takes 5, the next pair is (2, 5), and the     previous cycle allocated, and only then f1.   model, faulty variant kept as the
            next miss takes 5 again.                                                                    counterexample
2  high     A second flush soon after the first completes After the request falls, done stays high and  Top bench ``flush``; message model
            on the first flush's done signals while the   acceptance stays off until every slice done
            new beat is still in the network.             has fallen.
3  high     Twelve 2x2 switches pass 4,096 of the 40,320  Order-preserving selectors by channel bit 2,  Top bench ``workload`` with random
            maps of eight lanes to eight channels, so     then 1, then 0.                               permutations and ``map``
            most spread beats took two waves.
4  high     Hit reads occupied the mask port in 16 of 32  The drain has priority on the port; a hit     Slice bench ``interleave``; top bench
            cycles, so the drain could take only 8 of 16  that loses it marks its line for a repeated   ``network``
            lines and a channel fell to 0.67 a cycle.     full test. Fewer than eight writes never need
                                                          the test.
5  high     Eight elements filling a line in consecutive  Each element's accumulated mask is            Slice bench ``full``; pipeline model
            cycles: the last one's mask read meets the    registered, and a hit on the same line uses
            previous element's write to the same address. it instead of a read.
== ======== ============================================= ============================================= =====================================

Found in verification
---------------------

This finding changed the plan's ageing rule, so it is kept here with the
reviews' findings.

== ======== ============================================= ============================================= =====================================
#  Severity Failing case                                  Fix                                           Covered by
== ======== ============================================= ============================================= =====================================
1  high     Sixteen lines opened on one channel, then     Pressure eviction starts below 16 free lines, Slice bench ``interleave`` and top
            their second elements, repeated, at a large   so a run of 16 misses finds lines while the   bench ``network`` at 1.000 a cycle
            timeout: eviction began below four free       drain frees one every second cycle.
            lines, the drain idled during the hits, and
            the next 16 misses found about 12 lines (0.77
            elements a cycle).
== ======== ============================================= ============================================= =====================================

Found in sign-off
-----------------

These findings changed the plan's power grid at the top, so they are
kept here too.

== ======== ============================================= ============================================= =====================================
#  Severity Failing case                                  Fix                                           Covered by
== ======== ============================================= ============================================= =====================================
1  high     Stacked vias from 1.6 um M9 straps to the     M7 straps of 0.544 um under each M9 strap     Top sign-off ``ir`` and ``drc``
            slices' M6 pins leave M7 landings 1.6 um wide meet the M6 pins as real crossings, M8 runs
            (M7 limit 0.64 um) and bar cuts 34 nm apart   over the whole die, M9 and M7 every 8 um a
            (V6, 45 nm). With M8 only over the input      rail, and the channels between slices carry
            column and spine, the input column's VSS      no straps below M7.
            reached a bump 250 um away: 8.4% drop.
2  high     With each slice's own 44.3 mW counted, the    An area array of seven bump rows 37.8 um      Top sign-off ``ir``
            two bump rows at the slices' outer edges      apart, one over the middle of each slice
            left 4.28% (VDD) and 4.45% (VSS) of drop      row, the rails in a checkerboard, and M8
            against 2.2%, worst at the slices' middles.   straps every 6 um a rail in place of 10.8.
== ======== ============================================= ============================================= =====================================

Review of the shift ECO (release 1.2)
-------------------------------------

Release 1.2 keeps the staging macros idle in scan shift by a functional
ECO on the kit-updated databases of release 1.1. Its plan had the same
review as the architecture, by a reader who had only the specification
and the plan. Rows 1 to 3 came from a first reading of the plan, rows 4
to 11 from the review.

== ======== ============================================= ============================================= =====================================
#  Severity Failing case                                  Fix                                           Covered by
== ======== ============================================= ============================================= =====================================
1  high     The ``shift`` constraints hold ``scan_en`` at Shift constraints of the ECO hold the scan    Probe r25; ``shift`` mode of both new
            1 on the port, so every macro gate's enable   flip-flops' and the other gates' test pins at sign-off runs; flat shift timing
            is a constant 0 and timing stops the clock at 1 and time ``scan_en`` into the macro gates
            the gate. On an edited copy of the slice      at the scan budget, so the macro pins stay
            netlist: 9 ``rclk`` pins unclocked and 1,516  clocked (pessimistically).
            endpoints unconstrained (1,260 macro inputs,
            256 flops behind the read data).
2  medium   The design description names the frozen       make writes release 1.2 descriptions of both  Sign-off ``design``, ``bench``,
            wrapper, while equivalence and gate           levels that name the patched RTL copy, and    ``rtl`` and ``levels`` of both new
            simulation compare with ``scan_en`` at 0, so  both new configurations use them.             configurations
            a frozen description passes and describes the
            wrong shift behaviour.
3  medium   One activity file on both netlists carries    The same shift stimulus runs on each          ``make check-shift-power``
            1.1's macro clock toggles into the after      netlist pair, each netlist's own activity is
            figure, and sign-off's power check takes a    annotated, and shift power is computed flat
            functional workload with ``scan_en`` at 0.    at 10 ns and TT by a script of our own.
4  high     The new path ``scan_en`` to the gate enables  As in row 1, ``scan_en`` is free in           ``shift`` mode of both new sign-off
            and macro enables is timed in no mode, so a   ``shift`` at every level with its scan        runs; flat shift timing
            capture write lost at the falling or rising   budget and a minimum delay of 0. The slice's
            scan enable would show in no report.          views are written with it free, and the top
                                                          leaves its port free in ``shift`` and holds
                                                          its own test pins.
5  high     Equivalence of the ECO netlist with the       Two proofs: the ECO netlist against release   Equivalence targets of the shift ECO
            patched RTL with ``scan_en`` free fails on    1.1's kit-updated netlist with ``scan_en`` at
            every scan multiplexer (5,974 registers), and 0, and a copy of the ECO netlist with its
            proofs with ``scan_en`` at 0 pass even with   scan flip-flops' test pins tied low against
            the AND missing.                              the patched RTL with ``scan_en`` free, which
                                                          compares the macro pins and gates in shift.
6  medium   The RTL has no chains, and a netlist shifted  The RTL bench toggles ``scan_en`` under        RTL idle bench; netlist capture test
            for fewer cycles than a chain leaves the      functional traffic and checks every macro pin
            enable flops unknown, so a capture check      cycle by cycle. The netlist capture test
            passes or fails by chance.                    loads every chain over its full length after
                                                          reset, from the chain order.
7  low      Swapping the AND's operands is an equivalent  The equivalent mutant is not listed. The      Mutants of the new logic
            mutant, and some real mutants show only when  shift check runs PRBS data on all 36 chains,
            the shifted data raises a port enable.        and the RTL bench counts the edges at which a
                                                          port enable was high with ``scan_en`` high.
8  medium   The mask macro's read enable may be the       No change. On release 1.1 after the kit       Sign-off ``slack`` of the new slice
            slice's worst path, and an AND adds 10 to 20  update the 36 gate and macro enable ends have
            ps to it.                                     at least +162.5 ps at SS against a worst of
                                                          +134.3 ps in the same session (r25).
9  medium   Every free site of the signed-off slice holds Fill and decap within 1.5 um of each          Shift ECO log; sign-off ``frozen``
            fill or decap, so new cells cannot be placed  wrapper's read gate give way, the start
            without moving start cells.                   cells are locked, the new cells are
                                                          legalized and fill returns after routing.
10 medium   Shift power before, from Liberty on every     Both figures come from the same simulation of ``make check-shift-power``
            edge, and after, from simulation, differ by   both netlist pairs and the same power
            method as well as by the change.              analysis (row 3).
11 low      The specification says every gate takes its   The specification and the Interface note      Documents of release 1.2
            test enable on ``scan_en``, and rtl/ keeps    describe the macro gates in shift. rtl/ stays
            release 1.1's wrapper.                        release 1.1's so that make rebuilds it, and
                                                          the patch stands in eco/.
== ======== ============================================= ============================================= =====================================

Review of the 1.20 GHz grade (release 1.3)
------------------------------------------

The plan for the 1.20 GHz grade had the same review, by a reader who had
only the requirements and the plan. The grade closed with settings and
the floorplan, so it has no RTL change and needed no further review.

== ======== ============================================= ============================================= =====================================
#  Severity Failing case                                  Fix                                           Covered by
== ======== ============================================= ============================================= =====================================
1  medium   At 943 ps the flat worst path (+95.9 ps) is   The slice's budgets are derived again from    ``make grade-slice-budgets``; flat
            13 ps worse than either level (+144.4 slice,  the outside times of flat timing at the       timing at the top's placement, tree
            +108.9 top), so the slice's budgets are about slice pins plus the flat-to-level gap (the    and global route
            13 ps too kind. At 833 ps both levels could   Constraints note). Flat timing runs at the    (``grade-flat-placed``, ``-cts``,
            pass while flat misses by about 14 ps, seen   top's placement, tree and global route        ``-groute``) and after routing
            only at the end.                              checkpoints as well as after routing.         (``check-grade-flat``); run r27
2  medium   Moving the element pins toward the spine      The top's pins are copied from release 1.2's  ``check-grade-pins-top`` and its
            would shorten ``elem_addr`` into the          layout and compared with it exactly. The      mutants; ``check-grade-pins-slice``
            dispatch, but the processor connects to the   slice's pins are copied too, so no slice pin
            top's pins. The example of a dispatch decoded moved. The RTL example is dropped.
            from fewer address bits does not exist, since
            each butterfly stage uses one of the three
            channel bits.
3  medium   A parameter in rtl/ or in the shift ECO's     An RTL change for the grade would be its own  ``make signoff`` at the new head
            patch edits release 1.2's input, and release  patch, applied after the shift ECO's patch    reproduces release 1.2's recorded
            1.2's netlist came from an ECO, so no default to a copy. None was needed: the grade builds  figures
            reproduces it.                                release 1.2's RTL as it is.
4  medium   A registered oldest candidate read at t+1 can A change to the CAM, allocation or drain      Not needed: no RTL change. The
            name line L at t+2 after the drain freed or   would first add its registers to the slice    grade's design descriptions name
            reallocated it.                               pipeline's Murphi model, with each            release 1.2's RTL copy.
                                                          counterexample as a bench test.
5  low      The plan's margins came from path readings,   Closure started from the flat path. The first Run r27
            not the recorded slacks: the slice needs      placed timing and the flat timing of each
            798.6 ps, the top 834.1 ps and flat 847.1 ps, step are recorded with their worst paths.
            so the worst case at 833 ps is flat (-14 ps).
== ======== ============================================= ============================================= =====================================

Review of the spare cells and the metal-only ECO (release 1.4)
--------------------------------------------------------------

The plan for release 1.4 was read by one reviewer, with the requirements,
the plan and the released design.

== ======== ============================================= ============================================= =====================================
#  Severity Failing case                                  Fix                                           Covered by
== ======== ============================================= ============================================= =====================================
1  high     Serving both specifications from the locked   The locked benches stay as they are for every The lock, design and bench checks on
            benches by a define changes their files, so   earlier configuration. Release 1.4's benches  every configuration, in CI for the
            every lock check fails. Left as they are,     and reference model are a patch to copies     metal-only ECO's two; r30
            they fail the change: the slice bench waits   (``eco/age_lost_bench.patch``), named only in
            60 cycles at a timeout of 0, the top bench    release 1.4's design descriptions, written
            clears errors with 0x3.                       from the specification change apart from the
                                                          RTL patch.
2  medium   Item A sits on the slice's worst paths. A     Leave the select path alone and time the edit ``make metal-eco-trial`` and the
            spare AND on ``head_aged``'s input costs 15   on the base before the ECO script is written. slice ECO's sign-off (r30). The trial
            to 30 ps and would miss a target of 5 ps      The target is non-negative slack everywhere,  gave +41.4 ps for the AND, so the
            from the base.                                paths through no changed net within 2 ps of   edit gates the valid side (+85.1 ps)
                                                          the base, and the changed paths listed.
3  medium   LOST set only by status-only events misses    LOST is set by every taken event that is not  Release 1.4's ``registers`` run: two
            the second of two errors 2,000 cycles apart,  recorded. The Interface note tells a handler  errors 2,000 cycles apart, 0x3 and
            and a handler that writes 0x3 leaves LOST     to write back what it read; ERR_INFO is freed 0x7
            and the interrupt set.                        when a write leaves ERR_STATUS at zero.
4  medium   With a timeout of 0, lines outlive the age's  The Specification (Age from release 1.4)      Release 1.4's ``timeout_off`` run:
            16-bit wrap as a normal case. After 70,000    gives the bound: the head drains within N     70,000 idle cycles at 0, then 8,000
            idle cycles and a change to 8,000 the head    cycles of the change, each later line within
            reads an age of 4,464, so a check that old    N cycles of becoming the head.
            lines drain at once fails.
5  medium   The ECO route of release 1.2 routes up to the The changed nets are routed on M2 to M4 in a  The slice's first edit under the
            level's top layer and places fill again, and  session of their own with every other net     frozen check (r30); the top's
            the router moves neighbours and trunks.       held, and fill is locked. V4 is held with M5  one-spare dry run, made after its
            Item B lies under the trunk on M6 and M7, so  and above.                                    ECO (r31); both ECO
            the held layers and the base layers would                                                   configurations' frozen check
            fail. The held list also missed V4.
== ======== ============================================= ============================================= =====================================

Review of the metal-only ECO's RTL (release 1.4)
------------------------------------------------

Release 1.4's RTL patch (``ssc_age`` and ``ssc_apb``) was reviewed against
the specification change (Specification, Slice; Interface, Registers).
Every row was shown on the patched RTL or on the grade's routed slice.
Timing is at SS with wires estimated from placement, as in the ECO's trial.

== ======== ============================================= ============================================= =====================================
#  Severity Failing case                                  Fix                                           Covered by
== ======== ============================================= ============================================= =====================================
1  medium   In the grade's slice netlist ``head_removed`` Gate the valid side of the select instead.    Trial timing of the slice edit on the
            picks the stamp ahead of one shared age       Each OAI22 that chooses between the compare   grade's base; equivalence of the
            compare, so the compare's output lies on the  and the zero test takes valid AND timeout !=  edited slice with the patched RTL
            worst path into ``head_aged``, from           0 on its valid input (a NOR2 and a NOR3 of    (r30)
            ``u_merge.stage5_line`` through the take, the the group beside ``head_aged``, on the valid
            stamp select and the subtractor (+85.0 ps).   flops' inverted outputs and the zero test),
            Gating that compare, as the patch's comment   and its zero-test input goes to the tie net.
            and the Specification describe, leaves +46.1  The function is the patch's, with the same
            ps and makes ``head_aged`` the slice's worst  two spares, and ``head_aged`` keeps +85.1 ps
            endpoint (+51.0 ps before). An AND at the     and the slice +51.0 ps. The comment and the
            register's input leaves +41.4 ps.             Specification should name the valid select,
                                                          not the compares.
2  medium   A handler written for release 1.3 clears with None in the RTL, since the Interface note     Top bench ``registers`` of release
            a fixed 0x3. Two ORDER errors 2,000 cycles    asks for the value read to be written back.   1.4 (a write of 0x3 after two errors
            apart leave ERR_STATUS at 0x5 and the write   The release notes of 1.4 must list this as a  keeps LOST and ``apb_irq``)
            leaves 0x4, so with IRQ_EN set ``apb_irq``    change that software sees.
            stays high, the handler is entered again
            without end, and ERR_INFO is never freed for
            a later error.
3  low      A beat with ORDER on lane 1 and ALIGN on lane Wording only. LOST marks an error event that  Top bench ``registers`` (the lowest
            5 is one event. ERR_INFO describes lane 1     was not recorded, and the other faulty lanes  faulty lane in each position, against
            alone, ERR_STATUS reads 0x3 and LOST stays 0, of a recorded beat set no LOST. The RTL       the reference model)
            although the Interface note opens by saying   follows this rule.
            that LOST marks an ERR_INFO that does not
            describe every error.
== ======== ============================================= ============================================= =====================================

The rest of the patch was found sound in short simulations of the patched
RTL:

- ``ssc_apb`` on its own. LOST resets to 0, clears on a written 1, and an
  unrecorded event in the cycle of its clearing write sets it again.
  ERR_INFO is freed only by a write that leaves all three bits at zero. A
  status-only event in a clearing write leaves 0x5 with ERR_INFO.VALID at
  0, a recorded event in a clearing write sets no LOST, bit 2 reads back,
  and LOST alone holds ``apb_irq``. A variant in which the clearing write
  wins fails these runs.
- ``ssc_age`` in lockstep with release 1.3's module over 1.2 million
  cycles of random appends, oldest and full takes, counter jumps and
  timeouts of 0, 1, 2, 3 to 40 and 60,000 to 65,535. ``head_aged`` matches
  at every nonzero timeout and is never set at 0.
- the slice. With 1, a lone element reaches L2 at the same edge as with 0
  before, and six elements of one tag in consecutive cycles leave as two
  lines where 0 made three. With 0, two partial lines stay for 3,000
  cycles with ``ctl_idle`` low and leave with the flush. The
  Specification's example (70,000 idle cycles, then 8,000) reaches L2
  3,540 cycles after the change. A line aged 65,534 or 65,535 at the
  change is aged only after the wrap and reaches L2 8,004 to 8,005 cycles
  later, against 5 cycles for a younger line, which the stated bound
  allows.

Not reached: pressure at 0 and flushes under load (left to the slice bench
``timeout_off``), the top's edit of the APB slave (its gate count, and the
one spare flip-flop on ``pclk``, which LOST takes), four-state and
gate-level runs, and the release 1.4 benches and reference model
themselves.
