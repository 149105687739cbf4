r12: the top bench against its mutants
======================================

The top's first mutant run caught 25 of 30 mutants over all modules and
14 of 20 in control logic. The survivors sat in lines of single slices
that the traffic never reached, in the error lane's upper bits, in the
configuration receiver and in the flush marker's wait for waves in
flight. A new run fills every line of every slice behind stopped banks,
errors are swept over every lane, DRAIN_TIMEOUT values are changed in
quick succession and each measured, and flushes are raised while
multi-element beats still launch. On commit c4236af the mutant check
passes with 27 of 30 and 19 of 20 caught (coverage and every bench run
pass too). The three survivors left are a node of slice 2's free-pair
tree, the receiver's acknowledge term and the flush's wave wait. A
second draw (``--seed 2``), which caught 23 of 30 with the first bench,
catches 29 of 30 and 19 of 20 with this one. The survivors of both draws
change no output that the ports show: a wrong free-line index still
gives a free line, the configuration receiver takes the same held value
again, the flush marker already waits for the head beat to retire, and
an early write count only asks for a recheck that finds the line not
full.
