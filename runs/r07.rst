r07: network placement
======================

Three placements of the top's network registers: free, in narrow strips
of the spine in front of the slices they serve (4.32 um bands, found by
tracing connectivity), and in whole spine halves. The strips gave the best
functional slack (+75.2 ps against +56.5 ps free) for 15% more wire (552
against 482 mm). The halves failed global placement by 2.1 ns and then
detailed placement. We keep the strips, which follow the
specification's tree layout. The choice is to be confirmed once the tree
is built.
