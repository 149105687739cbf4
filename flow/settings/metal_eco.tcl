# METAL-ONLY ECO
# The changed nets are routed on these layers, so that the change needs
# the masks of M1 to M4 and V1 to V3 only.
set metal_eco_layers M2-M4
set metal_eco_top_metal 4
