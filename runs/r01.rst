r01: slice outline
==================

The first cut of 118 x 88 um from the plan would have placed at 57.8%
and reached about 60% after the tree, above the 52 to 54% band. We now
derive the outline: the width from the macro row (nine macros of 8.36 um
and five channels, 118.044 um), the height from the scan-swapped cell
area of the synthesis (3,782.6 um2), grown by 4% for placement repair and
6% for the tree and hold buffers, plus 2,106.7 um2 of macros at 53%. That
gives a 100.44 um core. The placed slice came out at 50.63%, and a trial
tree with hold repair on it added 1,675 buffers (+6.4% of area), which
puts the routed slice near 52.7%.

With RVT cells allowed, placement repair swapped 21,257 cells to RVT for
1.5 ps less slack. RVT is now barred, so the synthesized LVT mix and its
margin stay for the kit update.

A trial global route of the placed slice had no overflow. Its busiest
gcells (97%) are at the mouth of the mask macro's channel.
