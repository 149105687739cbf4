# STAGING MACRO WRAPPERS
set staging_wrappers {}
foreach word {0 1 2 3 4 5 6 7} {
  lappend staging_wrappers "g_data\[$word\].u_sram"
}
lappend staging_wrappers u_mask_sram

# NEW CELLS
set idle_inverter INVx1_ASAP7_75t_L
set idle_and AND2x2_ASAP7_75t_L
set idle_tie TIELOx1_ASAP7_75t_L
set idle_tie_pin {L}

# PLACEMENT
# Fill and decap within this distance of a wrapper's read gate give way to
# the new cells (um).
set fill_window 1.5
