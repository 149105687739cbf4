r27: the 1.20 GHz grade
=======================

Both levels were built anew at 833 ps on the updated kit from release
1.2's RTL (``make grade``, ``THREADS=8``), with the 943 ps grade's stage
scripts and the grade's own settings, constraints and patches
(flow/grade.mk). The slice's port budgets came from flat timing of
release 1.2 (Constraints note): 280, 435, 525 and 490 ps. Each layout
step takes a few minutes, so each idea below was carried to the routed
top and judged there and in flat timing.

**First placement.** Synthesis of the slice at 833 ps gave 23,880 cells
(SLVT 7.2%, against 3.3% at 943 ps) and an estimated +20.1 ps. The
placed slice read +66.9 ps and the placed top +21.3 ps, ideal clocks.
The worst paths:

::

   slice  +66.9  u_merge.stage5_alloc -> u_age.head_aged
   slice  +87.7  u_cam.g_line[].full -> u_age.candidate_above[]
   top    +21.3  u_dispatch.launch_q[] -> u_network.row_payload_q[]
   top    +36.7  u_input.read_pointer_q -> u_network.row_payload_q[]
   top    +40.7  elem_addr[] -> u_dispatch.launch_q[]
   top    +48.1  u_input.check_pointer_q -> u_input.beat_error_q

Flat timing at the top's placement with ideal clocks, the slice routed,
gave +37.2 ps on ``u_dispatch.launch_q`` into the network once the scan
port paths are set aside. Their repeaters go in with the tree, so at
placement those paths carry strings of small buffers and miss by up to
745 ps.

**First build.** Slice +73.1 ps at 53.66%, top -5.7 ps, flat +1.8 ps,
as the review predicted (about -14 ps with the 943 ps grade's layout).
The flat path was ``elem_addr[287]`` into ``u_dispatch.launch_q[7]``.
Its budget of 425 ps counts from the mean clock arrival, a slice
register at 427 ps, while ``launch_q`` was clocked at 389 ps, and the
path carried 65 ps of hold cells, which the top's view of hold at FF
asked for. The pin check failed too: the grade's floorplans had placed
the pins anew, and 3,708 of the top's 3,742 pins had moved.

**Closure steps.** Each row of the table above is one build:

- *Dispatch clocked late.* The dispatch registers (``launch_q``,
  ``same_q``) got delay buffers ahead of their clock pins, 36 and 24 ps
  at SS, since their paths into the network had 137 ps to spare. Hold
  repair keeps 20 ps of setup slack in hand, and the scan port repeaters
  became SLVT at 100 um. Top +13.5 ps, flat +22.0 ps.
- *Pins of release 1.2.* Both levels copy their pins from release 1.2's
  layouts (flow/pins). The slice gained (+81.8 ps), the top came to
  +17.0 ps, and flat fell to +3.0 ps on ``scan_in[12]`` into
  ``u_slice3``: six repeaters of about 67 ps and the slice's own hold
  cells at its scan input (137 ps at SS), against the scan ports' 167 ps
  share.
- *Later, faster scan.* The dispatch offsets went to 50 and 40 ps and the
  scan repeaters to ``BUFx12f`` every 80 um. Flat rose to +16.8 ps, but
  the top fell to +10.7 ps. At FF the top reads the element ports' hold
  from an ``u_input`` entry register that is clocked 70 ps ahead of the
  delayed dispatch registers, so hold repair put 65 ps of cells on the
  element paths, which the long paths share.
- *Hold margin 5 ps.* Top +13.2 ps, flat +13.9 ps: 93 ps of hold cells
  still stood on the worst path.
- *Dispatch 30 and 24 ps.* With less delay the element paths need no
  hold cells at the dispatch registers. Top +38.5 ps, flat +37.7 ps. The
  top's sign-off run then failed hold at FF by 1.7 ps on ``scan_in[1]``
  into ``u_slice0``, which the flow, timing both corners in one session,
  had read above its 5 ps margin.
- *Routed hold to 12 ps.* The routed repair now pads ends under 12 ps.
  Top +15.2 ps, flat +14.4 ps, and sign-off's slack check gave +19.7 ps
  setup and +5.0 ps hold at the top.

A separate build of the grade into an empty build folder, with the pin
tables committed, gave byte-identical final DEFs and netlists at both
levels.

**Flat timing of the final build.** func SS +14.4 ps setup, FF +8.1 ps
hold; shift SS +272.8 ps. At the top's checkpoints: placement (ideal
clocks) +37.2 ps without the scan ports, tree -4.1 ps (one scan end on
estimated wires), global route +51.4 ps setup with -12.0 ps of hold at
FF before the top's routed hold repair. The slice budget derivation on
this build gave outside times of 246.4, 417.2, 511.5 and 467.2 ps and a
flat-to-level gap of 0.8 ps, inside the budgets used.

**Grade figures.** Both whole sign-off runs passed and were recorded
(signoff/reports, ``*_1200_r27.txt``):

::

   SIGNOFF PASS ssc_slice_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ssc_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice: setup +84.2 ps, hold +9.7 ps at FF, 53.92% utilization,
48.37 mW (release 1.2: 44.64 mW at 943 ps, +8.3%), IR drop 0.49%. The
top: setup +19.7 ps, hold +5.0 ps at FF, 417.76 mW with its slices
(release 1.2: 383.53 mW, +8.9%), IR drop 1.98%, clock latency 432.4 ps,
``FIGURE elements_per_cycle`` 8, DRC 0. SLVT is 4.79% of the slice's cells, 16.73% of
the top's and 6.18% of the design's. Insertion is 489.1 ps and skew
49.7 ps, flat. Standard cells: 26,682 a slice (717 hold cells) and
28,122 at the top (3,996 hold cells, 4,139 timing-repair buffers),
241,578 in all.

The five worst setup paths of each level and flat on this build
(``make grade-setup-paths``, func at SS, one path an endpoint; the slice
alone and the top on the slice's views):

::

   slice  +81.5  l2_ready -> u_drain.u_output_cg.u_icg/ENA (input budget 525 ps)
          +81.8  u_cam.g_line[4].open -> u_age.candidate_above[59] (21 stages)
          +81.8  u_cam.g_line[17].full -> u_age.candidate_above[33] (20 stages)
          +81.9  u_merge.stage5_line[0] -> u_age.head_aged (23 stages)
          +83.2  u_cam.g_line[4].open -> u_age.candidate_above[63] (21 stages)
   top    +14.2  elem_addr[287] -> u_dispatch.launch_q[7] (13 stages)
          +20.9  elem_addr[287] -> u_dispatch.same_q[23] (11 stages)
          +35.4  elem_addr[247] -> u_dispatch.launch_q[6] (10 stages)
          +38.7  elem_addr[167] -> u_dispatch.launch_q[5] (12 stages)
          +39.4  elem_addr[7] -> u_dispatch.launch_q[2] (10 stages)
   flat   the top's five, each 0.1 to 0.2 ps better

CI on a clean clone of d039898, with an empty HOME and beside the
release run, passed its 18 steps in 1,098 s. Its first run with the
grade, on a1d0a08, failed four steps: two groups made the updated kit at
the same time, and the grade's design descriptions did not exist yet.
Commit f2d5a8f makes those shared inputs once before the groups start.
