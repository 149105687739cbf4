r11: the slice's recorded sign-off
==================================

With the slice bench strengthened against its mutants (29 of 30 and 19
of 20 caught on the first draw, 30 and 20 on the second), the whole run
of the slice on its current GDS ended SIGNOFF PASS, 27 checks passed and
the rest not applicable, and wrote its figures to runs/signoff.csv. The
figures are those of r08. The excerpt is signoff/reports/ssc_slice_r11.txt.
