Constraints
===========

Each level has one SDC file, ``constraints/ssc_slice.sdc`` and
``constraints/ssc_top.sdc``, in picoseconds and femtofarads. The Tcl
variable ``ssc_mode`` selects the mode (the environment variable
``SSC_MODE`` stands in where the variable is not set, and ``func`` is the
default):

========= ============================================ ===============================
Mode      Timing                                       Used by
========= ============================================ ===============================
func      ``clk`` at 943 ps, ``pclk`` at 10 ns,        sign-off
          ``scan_en`` held at 0
shift     every clock at 10 ns, ``scan_en`` held at 1  sign-off
layout    as func, with ``scan_en`` free               synthesis and the layout flow
========= ============================================ ===============================

In the layout run ``scan_en`` is free, so that the shift paths through the
scan flip-flops are timed and get hold repair. Timing views of the slice
are written in func mode without the driving cells (``ssc_drivers`` set to
0, or those lines left out), because a driver on the clock port would be
counted into every arc of the view.

Both levels source the port helper of the sign-off installation, so that
port budgets count from the mean clock arrival at the registers once the
tree is built.

Clocks and margins
------------------

- ``clk`` is 943 ps, the specification's core clock at the slow corner.
  ``pclk`` is 10 ns. In shift both run at 10 ns.
- Uncertainty is 28 ps for setup and 8 ps for hold on every clock.
- Cells and nets take 5% derates, early and late. The staging macro
  ``fakeregfile_64x64`` has a typical view only, so its delays take 10%
  either way and its setup and hold times grow by 10%.
- Every input is driven by ``BUFx4_ASAP7_75t_L``, clocks included, and
  every output carries 5 fF.

Top budgets
-----------

These are the specification's. ``-min`` is 0 on every port.

============================= =============== ======== ==============
Ports                         Clock           func     shift
============================= =============== ======== ==============
``elem_*`` in and out         ``clk``         425 ps   2 ns
``l2_*`` in and out           ``clk``         380 ps   2 ns
``apb_*`` in and out          ``pclk``        5 ns     2 ns
``scan_in``, ``scan_out``     ``clk``, chain  20%      20% (2 ns)
                              35 on ``pclk``
============================= =============== ======== ==============

The scan ports take 20% of their clock's period in func and shift, the
share that shift gives them: 189 ps on ``clk`` and 2 ns on ``pclk`` in
func. A scan input without a delay in func would be an untimed input once
the chains are stitched. In the layout run the scan ports and ``scan_en``
keep a delay of 0, so that the shift paths get hold repair while their
setup, which is judged in shift at 10 ns, does not steer the repair at the
core period. With the func share there, the top missed setup by 349 ps at
detailed placement on ``scan_en`` into the slices' scan enable trees. With
a delay of 0 it still missed by 112 ps there, and by 41 ps from the far
slice's ``scan_out`` to the west edge, so the layout run also takes the
setup checks off every path from ``scan_en`` and ``scan_in`` and to
``scan_out``. These paths cross the die in one shift cycle of 10 ns, and
sign-off times them in shift.

Slice budgets
-------------

The slice is hardened, so its port budgets follow from the top's pipeline
around it. We take these figures from the slow corner LVT Liberty (SS,
0.63 V, 100 C) and the layout flow's wire values:

- clock to output of ``DFFHQNx2``: 55 ps.
- ``BUFx4`` into 5 fF: 40 ps.
- setup of ``DFFHQNx2``: 17 ps.
- 50 um of M4 or M5 (about 20 ohm and 0.18 fF a micron): about 5 ps and
  9 fF.

Every boundary path also keeps room for the difference between the tree
that launches it and the tree that captures it. The specification allows
100 ps of skew across all partitions, and we reserve all of it on every
boundary path.

Ingress edge (``rst_n``, ``ing_*``, ``cfg_*``, ``ctl_flush_req`` in;
``ing_credit``, ``ctl_flush_done``, ``ctl_idle`` out):

- The inputs come from the top's stage-3 registers (``rst_n`` and
  ``cfg_timeout`` from its reset and configuration registers), which are
  placed within about 50 um of the slice's ingress pins. Outside the slice
  that path takes 55 + 40 + 5 = 100 ps, 105 ps with the derate, and 205 ps
  with the skew reserve.
- The outputs go to the top's registers next to the ingress edge, the
  first of the two register stages of the credit return. Outside the slice
  that path takes 40 + 5 + 17 = 62 ps, 65 ps with the derate, and 165 ps
  with the skew reserve.
- We give both directions 250 ps, which leaves the top 45 ps for repair
  buffers on the inputs and 85 ps on the outputs, and the slice
  943 - 28 - 250 = 665 ps for its own side. The slice needs much less (an input buffer and the queue's
  write select, or a register and an output buffer).

Write-port edge (``l2_ready`` in; ``l2_valid``, ``l2_addr``, ``l2_data``,
``l2_mask``, ``l2_last`` out):

- The top passes these straight to its own ``l2_*`` ports, whose budget is
  380 ps. The slice's write-port edge lies 3 um from the die edge, so the
  top adds only its port buffer and a short wire, about 43 ps, 45 ps with
  the derate.
- With the skew reserve that gives 380 + 45 + 100 = 525 ps in both
  directions. The slice keeps 943 - 28 - 525 = 390 ps. Every output is a
  register, which needs about 120 ps to cross the macro row to its pin.
  ``l2_ready`` has the most work, because it steers the enables of the
  drain's 325 output registers.

Scan ports take the same shares as at the top.

========================================== ======== ======== ========
Slice ports                                func     shift    layout
========================================== ======== ======== ========
ingress edge, in and out                   250 ps   2 ns     250 ps
write-port edge, in and out                525 ps   2 ns     525 ps
``scan_in``, ``scan_out``                  189 ps   2 ns     189 ps
``scan_en``                                held 0   held 1   189 ps
========================================== ======== ======== ========

Exceptions
----------

Every exception has its reason in a comment above it in the SDC. There is
no clock group and no full false path.

- ``set_case_analysis`` on ``scan_en``: 0 in func, 1 in shift, at both
  levels.
- Crossings between ``clk`` and ``pclk`` (top): every crossing is a
  request and acknowledge handshake or a level into a two-flop
  synchronizer. Each direction is bounded by ``set_max_delay 943
  -ignore_clock_latency``, one core period, and has ``set_false_path
  -hold``, because the synchronizer resolves the capture edge.
- ``rst_n`` and ``presetn`` (top): both are asynchronous at the pin and
  land on a two-flop synchronizer in their own domain. Each has an input
  delay of 0 on its clock, ``set_max_delay 943 -ignore_clock_latency``
  and ``set_false_path -hold``. The slice's ``rst_n`` is the synchronized
  reset and is timed as an ordinary input.

Checks
------

``make check-constraints-slice`` fails when the synthesis log reports a
constraint that failed or matched nothing, flip-flops that no clock
reaches or ports without a delay, when a layout log warns of a name that
matches nothing or an empty exception, or when the timer's setup check of
the placed slice (layout mode) lists any unconstrained endpoint, missing
port delay, unclocked register or loop. It reads the last placed database,
after the scan chains are stitched, because an unstitched scan input is an
open endpoint. A log that is missing or cut short fails too.

The 1.20 GHz grade
------------------

The grade has its own files, ``constraints/ssc_slice_1200.sdc`` and
``constraints/ssc_top_1200.sdc``. They follow the 943 ps files line for
line, with these differences:

- ``clk`` is 833 ps in func and layout. ``pclk`` and every clock in shift
  stay at 10 ns, and the uncertainties and derates do not change.
- At the top, the crossings between ``clk`` and ``pclk`` and the two
  resets are bounded by one core period, ``set_max_delay 833``.
- In shift both levels hold the scan flip-flops' and the other clock
  gates' test pins at 1 and time ``scan_en`` into the staging macros'
  gates at the scan budget, as after the shift ECO, since the grade is
  built from release 1.2's RTL.
- The top's port budgets are the specification's and stay absolute (425,
  380 and 5,000 ps). The scan ports keep 20% of the period, 167 ps in func.
- The slice's budgets are derived again, as below.

Port budgets of the 1.20 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 943 ps the worst flat path came out 13.2 ps worse than the worst path
of either level (run r25: flat +95.7 ps, top +108.9 ps, slice +143.9 ps),
so the slice's budgets had been too kind by about that much. For the grade
we take the budgets from flat timing instead. ``BUDGETS_REPORT`` makes the
flat timing session (``make grade-slice-budgets``) split the worst setup
path through every slice pin at that pin, against the mean clock arrival
at that slice's own registers, which is the reference the slice's
constraints use:

- for an input, the outside time is the arrival at the first pin inside
  the slice less the reference;
- for an output, it is the reference plus the period less the setup
  uncertainty less the pin's required time on that path, taken at the last
  pin inside the slice.

Both readings count the wire between that pin and the slice's edge to the
outside, which errs on the safe side. Each budget is the worst outside time
of its group over all eight slices plus the measured flat-to-level gap,
rounded up to 5 ps. The outside times are absolute delays of the top's
paths, so release 1.2's routed design gave the first figures:

=============================== ============== ====== ============ ============
Slice ports                     Outside (r25)  Gap    Budget       943 ps grade
=============================== ============== ====== ============ ============
ingress edge in                 263.8 ps       13.2   280 ps       250 ps
ingress edge out                420.0 ps       13.2   435 ps       250 ps
``l2_ready``                    511.1 ps       13.2   525 ps       525 ps
write-port edge out             473.4 ps       13.2   490 ps       525 ps
``scan_in``, ``scan_out``       share          --     167 ps (20%) 189 ps
=============================== ============== ====== ============ ============

The same derivation on the grade's own routed design (run r27) gave outside
times of 246.4, 417.2, 511.5 and 467.2 ps, with a gap of 0.8 ps between
flat and level timing, so every budget above covers the grade with 13 to
33 ps to spare. The ingress outputs need 435 ps outside because
``ing_credit`` crosses to the top's credit registers, which the top clocks
ahead of the slices' registers. Every slice output is a register, so the
slice keeps 833 - 28 - 435 = 370 ps for a clock-to-output path of about
100 ps.
