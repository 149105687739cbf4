r31: setup paths before and after the metal-only ECO, and the top's dry run
============================================================================

Both were made on commits 3be3fdb and af5e08d, on the working build's
databases of r29 and r30 (byte for byte those signed off there), beside
the Release 1.4 run.

**Setup paths.** ``make grade-setup-paths`` (the base) and
``make metal-eco-setup-paths`` (the ECO) time each level on its routed
database and the whole design flat, func at SS, with the layout tool's
own extraction; sign-off's figures (r29, r30) come from its own
extraction and sit 7 ps (slice) and 5 ps (top) higher. Slack in ps, base
then ECO:

::

   slice  1  +63.9  +63.9  u_cam.g_line[57].open -> u_age.candidate_above[58]/D   register to register
          2  +64.4  +64.3  u_cam.g_line[20].open -> u_age.candidate_above[49]/D
          3  +64.9  +64.9  u_cam.g_line[20].open -> u_age.candidate_above[55]/D
          4  +65.4  +65.4  u_cam.g_line[20].open -> u_age.candidate_above[51]/D
          5  +66.1  +66.1  u_cam.g_line[20].open -> u_age.candidate_above[53]/D
   top    1  +11.8  +12.3  elem_addr[127] -> u_dispatch.launch_q[6]/D             input port budget
          2  +14.7  +15.1  elem_valid -> u_input.elem_ready_q/D
          3  +24.3  +24.7  elem_valid -> u_dispatch.launch_q[2]/D
          4  +24.7  +25.1  elem_valid -> u_dispatch.launch_q[5]/D
          5  +26.4  +26.9  elem_valid -> u_dispatch.launch_q[4]/D
   flat   1   +0.9   +0.9  elem_addr[127] -> u_dispatch.launch_q[6]/D             input port budget
          2   +3.8   +3.8  elem_valid -> u_input.elem_ready_q/D
          3  +13.3  +13.3  elem_valid -> u_dispatch.launch_q[2]/D
          4  +13.7  +13.8  elem_valid -> u_dispatch.launch_q[5]/D
          5  +15.5  +15.6  elem_valid -> u_dispatch.launch_q[4]/D

The same endpoints lead before and after at each level. The slice's five
are among the 1,611 endpoints that the edit reaches (r30's list), and
they move by 0.1 ps at most. The top's and the flat five are reached by
no changed net. At the top every path's cell and wire delays are equal,
and the input budget's reference arrival moves from 426.9 to 426.6 ps;
this is the reference change that r30's endpoint comparison shows on
``scan_out[32]`` and ``scan_out[33]``.

**One-spare dry run at the top.** ``make metal-eco-dry-top`` moves the
input of one spare inverter (``spare_36_g4``, group 36 beside the APB
slave, 9.5 um from ``u_apb.irq_q``) from its tie net onto the ERR_STATUS
write strobe ``_12960_`` and leaves its output open, on the spare base
with the base slice's views. The stage:

::

   metal-only edit: nets changed 2: _12960_ spare_36_tie_net
   report: route of the changed nets: overflow 0.0 edges 0 violations 0
   report: cells unchanged, 1 spares used, 2 nets routed again

and its partial sign-off on a copy of the top ECO's configuration pointed
at that layout, the base's design and the base slice:

::

   PASS  frozen       15 of 15 items passed (ports, base_layers, pins, pin_order, outline, V4 and M5 to M9: 0 changes)
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2
   setup_slack_ns=0.016727 hold_slack_ns=0.008353
   SIGNOFF PARTIAL ssc_top_1200_metal_eco (not signed off): 4 passed

Setup and hold equal the base's sign-off (r29). The dry run was made
after the top's ECO, not before it as the plan had it; the method had
been proved on the slice's first edit (r30) before the top's edit was
routed. The make target's guard, which fails if the copied configuration
still names an ECO file, was seen to fail on a copy made without the
rewrites.

**A trial on the endpoint comparison.** The top's comparison fails on
two scan hops and on the output budgets of ``scan_out[32]`` and
``scan_out[33]`` (r30). In the ECO's extraction the two hops' nets gain
coupling to rerouted nets: ``_03892_`` (into
``u_input.g_entry[1].stored_q[512]``) 0.62 fF to ``_12854_``, and
``_04771_`` (into ``u_apb.err_address_q[4]``) 0.21 fF each to
``_12967_`` and ``_12960_``. A trial in a scratch copy gave every
changed net a rule of twice the layers' spacing (``create_ndr -spacing
*2`` and ``assign_ndr`` in the route hook), and routed the top's edit
again: 0 violations, setup +13.8 ps and hold +8.5 ps in the stage. Its
comparison at SS was worse:

::

   endpoints: 14225 through no changed net, largest move -31.52 ps (scan_out[33]), limit 2.0 ps
   FAIL endpoints: scan_out[32] -7.73, scan_out[33] -31.52, scan_out[34] +25.71,
                   elem_ready +25.61, elem_flush_done +25.73 ps
   FAIL endpoints: apb_prdata[25] -2.53, u_apb.err_address_q[38]/SI -2.30,
                   u_apb.timeout_q[3]/SI -2.50, u_dispatch.launch_q[1]/D -2.49 ps

It was not taken. The output budgets count from the one register whose
clock arrival lies nearest the mean of the built tree, and a rerouted
wire beside any clock branch moves arrivals by tenths of a picosecond,
which is enough to pick another register with another common clock path.
A route that leaves every output budget as it was would have to leave
every clock arrival unchanged, which no routing of new wires among the
held ones can promise. The row stays in signoff/pending with r30's
figures, after two routes of the edit (r30's and this trial).
