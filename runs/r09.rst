r09: checks of the routed design across the hierarchy
=====================================================

Flat timing of both routed levels (the top netlist with the eight slices
linked to the slice's netlist, each SPEF read, the slices' by path):

===== ====== ========== ========== =================== ====================
Mode  Corner Setup (ns) Hold (ns)  Into slices (s, h)  Out of slices (s, h)
===== ====== ========== ========== =================== ====================
func  SS     0.0531     0.0237     0.415, 0.112        0.336, 0.144
func  FF     0.2356     0.0082     0.649, 0.038        0.576, 0.070
shift SS     0.2538     0.0237     9.472, 0.112        9.393, 0.144
shift FF     0.4822     0.0082     9.706, 0.038        9.633, 0.070
===== ====== ========== ========== =================== ====================

The worst setup path runs from ``elem_addr`` into the dispatch registers;
the worst hold paths are scan hops inside the slices. OpenSTA on the same
files gave 0.0572 ns setup and 0.0236 ns hold at func SS. The port
budgets' reference register is chosen by a different rule in each timer,
so port paths here can be up to 35 ps more pessimistic than at sign-off.

Other checks on the same files:

- latency (``check-latency``): 7 edges for the first wave, 8 for the
  second, over 75 elements.
- LINES 48 (``check-lines48``): workload and network runs pass,
  ``FIGURE elements_per_cycle 8.000``.
- scan shift (``check-scan-slice``): the four chains of the stitched
  slice (1,494, 1,493, 1,494, 1,493 flops) return the pattern, the
  1,493-flop chains complemented. The staging macros stand in as models
  that only count edges, because during shift their enables follow the
  shifting data.
- SLVT share (``check-slvt``): 1.84% in a slice, 6.22% at the top, 2.37%
  over the design.
- top floorplan (``check-floorplan-top``): slices in place and orientation,
  six channels of 6.372 um, pins on their edges, no wire above M7. It
  fails on the clock pin, which stands 3.996 um from the south edge with
  ``scan_in[32..35]`` and ``apb_pwdata[26..31]`` south of it.

Each check was seen to fail on a bad input (a shorter period, a missing
SPEF, a limit of 1%, a channel bound of 5 um, a stuck scan input).
