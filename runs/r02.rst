r02: first synthesis and LINES
==============================

=========== ======== ====== ==========
LINES       cells    flops  SLVT share
=========== ======== ====== ==========
48          17,341   --     --
56          19,399   --     --
64          21,455   5,974  1.6%
=========== ======== ====== ==========

Every value lies under 26,000 cells a slice, so LINES stays at 64, the
nearest. The flop count is above the plan's 4,900 because the ageing
queue holds a 16-bit allocation stamp for each line (1,024 flops). The top
synthesized to 15,212 cells (5,325 flops) on the slice's timing view.

The kit update's cell set (no XOR2, XNOR2, or lowest drive of each AO and
OA family) gave 23,823 cells for the slice (+11.0%) and 15,301 for the
top (+0.6%). The normal netlists hold 7,338 and 4,661 instances of the
withdrawn cells, which the ECO will have to replace.
