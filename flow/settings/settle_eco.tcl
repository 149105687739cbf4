# SETTLE ECO
# The changed nets are routed on the metal-only ECO's layers, and fill
# within this distance (um) of the cell that a new gate drives gives way.
set settle_eco_layers M2-M4
set settle_eco_fill_window 1.5
