r03: scan paths in the layout run
=================================

With the scan ports at 20% of the core period in the layout run, the top
missed setup by 349.2 ps at detailed placement. Every failing path was a
scan path: ``scan_en`` into the slices, whose views carry about 370 ps of
setup for the scan enable tree behind the pin, and the far slices'
``scan_out`` to the west edge. The two worst paths of the second try are
kept in tools/logs/r03_top_scan_paths.txt.

With a delay of 0 on the scan ports the top still missed by 111.9 ps on
``scan_en`` and by 41.2 ps from ``u_slice3/scan_out[1]`` to
``scan_out[13]``. These paths run at the shift period, and sign-off times
them in shift at 10 ns, so the layout run now keeps only their hold
checks. The top then placed at +33.3 ps and the slice at +88.3 ps. The
hold misses left (-6.4 and -7.9 ps) are input ports with a minimum delay
of 0 against 8 ps of uncertainty, which hold repair after the tree covers.

A trial global route of the placed top had 18 gcell edges over their
adjusted capacity, each with free tracks.
