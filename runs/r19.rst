r19: routed cells by kind
=========================

``make cell-kinds`` sorts every instance of the final DEFs (commit
1970b1b) by kind:

============================= ========== ========== ========== ==========
Kind                          Slice      Top        Slice ECO  Top ECO
============================= ========== ========== ========== ==========
Logic from synthesis          21,122     14,592     21,122     14,592
Logic remapped by repair      476        626        476        626
ECO split cells               --         --         2,275      315
Tie copies                    --         24         --         24
Clock tree buffers            316        240        316        240
Port buffers                  465        3,556      465        3,556
Scan enable buffers           270        233        270        233
Scan repeaters                --         201        --         201
Long-wire repeaters           --         9          --         9
Timing repair buffers         927        3,691      928        3,697
Hold cells                    2,553      6,728      2,976      7,359
Standard cells                26,129     29,900     28,828     30,852
Taps and end caps             1,052      3,812      1,052      3,812
Fill and decap                33,187     102,910    34,889     103,107
With physical-only cells      60,368     136,622    64,769     137,771
============================= ========== ========== ========== ==========

The standard-cell rows exclude the macros (9 a slice) and the slices (8
at the top). The top synthesizes to 15,205 cells; the flow adds 15,308
and takes out 613. Of the additions, hold cells are 6,728 (22.5% of the
routed top), the 2,608 L2 port buffers and the other port buffers 3,556,
and repair buffers 3,691, most of them placed at timing-driven global
placement. The slice lands on its estimate (26,129 against 26,000).

The hold cells at the top follow these paths (chains of hold cells
traced to the flops and ports at their ends):

=========================================================== ======== ========
Path                                                        Cells    Chains
=========================================================== ======== ========
Scan hops in ``u_input``, between its clock-gated groups     2,772    1,288
Input ports ``elem_data``, ``elem_addr``, ``elem_be``,      2,209    --
``elem_index``, ``elem_lane_valid`` into ``u_input``
Top register to top register (mostly gated ``u_input`` and  1,173    --
``u_dispatch`` into ungated ``u_network``)
Other scan hops                                             545      --
Out of slices, to output ports                              29       --
=========================================================== ======== ========

In the slice, 1,714 of the 2,553 hold cells pad scan hops across clock
gates. Two layout changes would remove most of them, neither tried: the
chains are stitched by clock port and location, so a chain alternates
between the interleaved flops of ``g_entry[0]`` and ``g_entry[1]`` (and,
in the slice, between gated groups), whose clocks differ by a gate's
delay; stitching by clock gate first would leave a few crossings a chain
(about 2,700 cells at the top and 1,700 a slice). The input ports'
cells follow from budgets measured at the mean clock arrival while
``u_input``'s entries are clocked later through their delay buffers;
clocking those entries earlier would trade them against hold into
``u_network`` and setup on the port paths.

Scan costs that stay, as the RTL is frozen for this release:

- During shift the staging macros' clock gates are held open by
  ``scan_en`` (their enables follow the shifting data), so each of the
  144 gated macro clock pins toggles every shift cycle. From the macro's
  Liberty (1.345 pJ an edge on ``rclk`` and ``wclk``) that is an estimate
  of 38.7 mW at 10 ns and TT, plus 0.2 mW of clock net and gate power,
  about 39 mW for the 72 macros. Sign-off does not time or power the
  shift mode's macros, so this figure is our estimate only.
- The layout run takes the setup checks off the scan ports, so the top's
  scan nets are buffered by the flow's own scan repeaters: 201
  ``BUFx8`` repeaters on 66 scan port nets, 1 to 6 a net.
