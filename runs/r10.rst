r10: top to GDS and its first sign-off
======================================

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
