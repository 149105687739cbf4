r05: trial clock trunk
======================

On the placed top, a trunk from the southwest corner up the input column
and along the spine to the eight slice pins, 613 um on its longest path
with twelve ``BUFx12f`` buffers:

    trunk on M6: 12 buffers of BUFx12f_ASAP7_75t_SL, longest path 613 um, insertion 289.7 to 290.3 ps, skew 0.6 ps
    trunk on M5: 12 buffers of BUFx12f_ASAP7_75t_SL, longest path 613 um, insertion 330.7 to 331.6 ps, skew 0.9 ps

A trial tree inside the placed slice had 150 to 190 ps of latency, so the
insertion comes to about 490 to 531 ps against the 600 ps limit. The
trunk stood in for each slice pin with a ``BUFx4`` load. This is an
estimate, and no routed tree has been measured.
