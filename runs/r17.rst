r17: locked outline and release bars
====================================

The locked limits now carry the frozen outline as a goal on
``die_area_um2``: at most 12,400 um2 for the slice and 140,910 um2 for
the top, which the ECO configurations include too. With the lock copied
again, ``signoff lock`` passes (0 of 2 locked files changed). A run of
``--only lock,goals`` alone measures no die area, so the goal check then
fails for want of the figure. With the checks that measure the goals'
figures added (``--only lock,goals,bench,placement``) the slice and the
top end SIGNOFF PARTIAL with lock and goals passed:

::

   ssc_slice: die_area_um2 12,397.8 (at most 12,400), bench_elements_per_cycle 1
   ssc_top:   die_area_um2 140,906.7 (at most 140,910), bench_elements_per_cycle 8

The ECO configurations also bound setup, hold and latency, which come
from the slack and clock checks, so their goals were judged in the
whole runs of r20, which pass them. The row ``lock_cells`` left signoff/pending, which is
now empty, since the locked cell figure is a ceiling and names no miss.

The release bars were then tried on the build of commit a943c68, one
whole run at a time. ``signoff run --release`` on the slice ended
SIGNOFF PASS with 29 checks passed in 7 min 36 s, and on the top SIGNOFF
PASS with 30 passed in 23 min. Beyond an empty pending list, the bars
changed nothing that these levels use (no extra bench, no fault with
``release``), so no class failed and no record of a fix follows from
them. The top's hold of +4.9 ps was still the smallest margin, which r18
takes up.
