# Bank fix settings

# Endpoints below these slacks on extracted parasitics are mended, in ps.
# Sign-off read the port paths up to 1.5 ps worse than the final stage
# for setup, and 0.5 ps worse for hold. Rerouting the sized cells' nets
# took back about 3 ps of the hold gain estimated on the old wires, so
# hold is mended to 4 ps.
set fix_setup_margin 3
set fix_hold_margin 4

# The scan flops are sized only here, since the dont-use list bars them
# from every mapping step.
set fix_free_masters {SDFH*}

# The last hold misses (retire_count and retire_aside, -1.3 ps at FF in
# run bank-16) are input paths whose endpoints keep 19 to 24 ps of setup
# slack at SS, where no HB cell fits at the slow factor, and a BUFx2 at
# the endpoint took 31 ps at SS and 12 ps at FF. The late path there
# joins the early one only at the last gate, so the fix stage puts the
# cell on the early path's own input pin. A BUFx2 is tried first.
set hold_mend_cells [linsert $hold_mend_cells 0 {BUFx2_ASAP7_75t_R 12}]
