r13: the top's power grid, port buffers and recorded sign-off
=============================================================

Run r10 left the top failing IR drop, DRC and its L2 port buffers. The
grid now has M9 and M7 straps every 8 um a rail over the whole die, with
M7 straps of 0.544 um under each M9 strap meeting the slices' M6 pins as
real crossings, and via pitches that keep V6, V7 and V8 cuts apart. Each
L2 port has a fixed ``BUFx2`` in a port band of eight rows along the
north and south edges, so the die grew from 260.820 to 267.300 um in
height. The channels between slices lost their rows, and ``clk`` is now
the southernmost west pin.

The first whole run on that layout passed DRC, LVS, electrical and
levels, and failed IR drop once the eight slices counted with their own
44.3 mW each (379.3 mW in all)::

   FAIL  ir           0 of 2 items passed, 438 s
           fail drop/VDD: 4.2816 % (at most 2.2), 30 mV at u_slice7 (464.022, 210.332)
           fail drop/VSS: 4.4549 % (at most 2.2), 31.2 mV at u_slice6 (337.446, 208.556)

The worst points were the middles of the slices, 36 um from the two bump
rows at the slices' outer edges. The drop comes from the spreading of
about 10 mA a bump into M9 and M8, whose sheet resistance is high. Seven
bump rows 37.8 um apart, one over the middle of each slice row, with the
rails in a checkerboard (154 bumps), read 2.18%. M8 straps every 6 um a
rail in place of 10.8 um then read 1.81%. A pitch of 5.4 um had left 97
M8 spacing violations, because straps over 1 um wide need 1 um between
them. Placement, routing and timing did not change.

The whole run on commit 409b333 ended SIGNOFF PASS, 29 checks passed, and
its figures are recorded in runs/signoff.csv. The slice's whole run was
repeated on the same build first, since the top's levels check needs it,
and passed with the figures of r11. The excerpt is
signoff/reports/ssc_top_r13.txt.

=============================== ======================= =========================
Figure                          r10                     r13
=============================== ======================= =========================
IR drop VDD / VSS (limit 2.2%)  4.37% / 8.40% (b)       1.81% / 1.80%
DRC markers judged              85,142                  0
Unbuffered L2 ports             2,608                   0
Die                             527.148 x 260.820 um    527.148 x 267.300 um
Setup / hold, sign-off          +65.5 / +8.5 ps         +91.2 / +4.9 ps
Setup / hold, flat              +53.1 / +8.2 ps         +76.6 / +8.2 ps
Clock insertion / skew, flat    443.9 / 34.1 ps         419.3 / 34.2 ps
Top cells                       29,101                  29,827
=============================== ======================= =========================

(b) r10's drop counted the top's own cells only, and the slices' power
was not yet read from their run.

The own checks on this build pass: floorplan (die, channels of 6.372 um,
``clk`` with no west pin south of it), SLVT share (1.84% slice, 1.83%
top, 1.84% overall), flat timing in both modes at SS and FF, the clock
report, the scan shift of all 36 chains (238,931 cells, 13 s) and the
hand-off check of the set ``frozen``. The sign-off hold of +4.9 ps at FF
is the smallest margin. The top's sign-off times the slices by their
views, while flat timing reads +8.2 ps over both levels.
