r23: records of Release 1.1
===========================

``signoff run --only placement,routing,power,slack,constrained,exceptions,size
--record`` renewed runs/signoff.csv at all four configurations on the
build of r22, after whole runs of both slices, since the top counts each
slice with the power of the slice's own passing run. Those slice runs
were whole runs and ended SIGNOFF PASS (29 and 30 checks), and a further
record run of the slice ECO with the placement, goals, slack and clocks
checks renewed its utilization figure (52.83%, recorded as 53.79% since
r14). The record runs read:

=================== ========== ========== ========== ============ ==============
Configuration       Setup SS   Hold FF    Cell area  Power        Wire length
=================== ========== ========== ========== ============ ==============
``ssc_slice``       +152.1 ps  +9.3 ps    4,138 um2  44.47 mW     176,364 um
``ssc_top``         +104.0 ps  +9.7 ps    3,953 um2  380.36 mW    553,607 um
``ssc_slice_eco``   +144.4 ps  +9.8 ps    4,190 um2  44.63 mW     180,740 um
``ssc_top_eco``     +108.9 ps  +9.5 ps    4,108 um2  383.42 mW    555,844 um
=================== ========== ========== ========== ============ ==============

Release 1.0 read +134.8, +91.3, +71.5 and +70.1 ps of setup and +7.8,
+8.8, +7.8 and +8.5 ps of hold (r20). Against those, the ECO's setup
margin in the slice is twice as large, because the slice's repair now
aims at 120 ps and the ECO repairs to the level's aim.

The five worst setup paths after the ECO (``make setup-paths``) are the
reading that a faster speed grade would start from:

======= ========= ======= ========= ======= =============================================
Level   Slack     Stages  Cell,     Launch, What limits it
                          wire      capture
======= ========= ======= ========= ======= =============================================
slice   +134.3    23      724.7,    175.3,  ``u_cam.g_line[9].full`` to
                          10.5      144.4   ``u_age.candidate_above[55]``: the age
                                            matrix's search over all lines
slice   +135.0    23      724.7,    175.3,  the same start to ``candidate_above[45]``
                          10.6      145.0
slice   +136.1    24      720.6,    175.3,  the same start to ``candidate_above[58]``
                          12.7      144.9
slice   +136.2    23      719.3,    179.2,  ``u_cam.g_line[2].open`` to
                          12.2      144.4   ``candidate_above[56]``
slice   +136.7    29      732.4,    169.4,  ``u_merge.stage6_line[0]`` to
                          6.3       143.7   ``u_age.head_aged``
top     +102.6    11      317.1,    427.9,  ``elem_addr[207]`` to
                          3.4       374.0   ``u_dispatch.launch_q[7]``: the 425 ps
                                            input budget, counted from the mean arrival
top     +107.3    10      312.3,    427.9,  ``elem_addr[206]`` to ``launch_q[6]``
                          3.0       373.9
top     +111.0    11      308.5,    427.9,  ``elem_addr[206]`` to ``launch_q[5]``
                          3.6       373.9
top     +117.7    10      300.1,    427.9,  ``elem_addr[166]`` to ``launch_q[4]``
                          4.3       372.9
top     +122.5    11      291.5,    427.9,  ``elem_addr[88]`` to ``launch_q[2]``
                          2.2       374.0
flat    +95.9     11      317.1,    434.6,  the top's five paths, launched 6.7 ps later
        to +115.9           3.4     374.0   from the mean arrival of the whole design
======= ========= ======= ========= ======= =============================================

Times are in ps, on the updated kit at +10% wire capacitance, and a path's
stages include its launching register. In the slice the age matrix's
search sets the limit: 23 to 29 stages of logic, with wire delay under
13 ps, so a faster grade needs a shallower search rather than shorter
wires. At the top the element ports' paths into ``u_dispatch`` set it,
and they lose slack one for one with the period, since the 425 ps budget
is fixed: at this slack they would fail near 840 ps, the slice near
810 ps. The flat design adds no path of its own, and the slices' own
paths are not among its five worst.

DRC windows
~~~~~~~~~~~

The deck judges a sample of 10 um windows. Beside the default draw of
the whole runs, two further draws of each level ran with ``--seed`` on
the same build, each with its own output folder:

=========== ============ ============ ================================= ======
Level       Draw         Windows      Markers in rules that stock       Judged
                                      blocks break too
=========== ============ ============ ================================= ======
slice       default      36 of 143    24,217 in 10 rules                0
slice       seed 101     36 of 143    25,436 in 11 rules                0
slice       seed 202     36 of 143    25,386 in 12 rules                0
top         default      287 of 1,431 365,976 in 14 rules               0
top         seed 101     287 of 1,431 374,801 in 13 rules               0
top         seed 202     287 of 1,431 362,456 in 13 rules               0
=========== ============ ============ ================================= ======

The slice's draws took 6.5 to 7 minutes and the top's 38 to 40 minutes
at four cores each, beside other runs. The default draws are those of the
whole runs (the slice's in r23, the top's in r24).
