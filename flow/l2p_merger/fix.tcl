# Merger fix settings

# Endpoints below these slacks on extracted parasitics are mended, in ps.
# The merger is fixed from its route database, whose ECO stage stalled.
set fix_setup_margin 3
set fix_hold_margin 2

# The scan flops are sized only here, since the dont-use list bars them
# from every mapping step. Several retire ports miss from single-output
# scan flops.
set fix_free_masters {SDFH*}

# Slew limits for sizing, at the slow corner in ps. Sign-off holds clock
# pins to 60 ps at the typical corner, which read 0.84 times the slow
# corner's slew on the ring rows' leaves (run merger-20), and signal pins
# to 320 ps.
set fix_slew_limit 300
set fix_clock_slew_limit 68

# The last fix attempt stopped in its detailed route (DRT-1231) on the
# scan enable pin of a register beside a resized cell, on a net that it
# had not touched. The nets of every cell within 1 um in the same row are
# routed again as well.
set fix_neighbour_margin 1.0
