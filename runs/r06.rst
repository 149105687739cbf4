r06: kit update cell set at placement
=====================================

The slice synthesized without the withdrawn cells and taken through the
same flow in a build folder of its own
(``make BUILD=build/trial-kitupdate SLICE_VARIANT=kitupdate layout-slice``)
placed with 24,847 cells against 23,213, and +64.9 ps of setup slack
against +88.3 ps. The outline followed its own cell area here, and the
10% of extra wire capacitance was not applied, so this bounds only the
cell-set part of the ECO's cost.
