# Bank ECO settings

# Hold repairs use the plain buffer first. The HB delay cells, which the
# platform's dont-use list bars, are taken only by name.
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Cells that an ECO does not touch stay LOCKED through its detailed
# placement, so that only new and resized cells move.
set eco_lock_unchanged 1
