# METAL-ONLY ECO
# The changed nets are routed on these layers, so that the change needs
# the masks of M1 to M4 and V1 to V3 only.
set metal_eco_layers M2-M4
set metal_eco_top_metal 4

# Keep-outs go along the nets that a route would slow by more than this
# estimate (ps), which is about two thirds of the endpoint move on a scan
# hop, where the setup time grows with the slew too.
set metal_eco_neighbour_limit 0.8

