# Merger routing settings

# The merger is 46 um wide and 283 um tall, with a thousand pins on its
# west edge and their buffers in a column beside them, so most of its
# wiring runs north and south. With a quarter of every layer's tracks
# kept back, as the platform does, and then a tenth of the vertical
# ones, the global route still overflowed after a dozen rounds. Placement's
# route without any reserve had no overflow, so the vertical layers keep
# nothing back and the horizontal ones less than the platform's share.
set route_adjustment {M2 0.15 M3 0 M4 0.15 M5 0}

# Detailed routing starts only from a global route that meets setup at
# the slow corner within this many ps.
set route_setup_floor -20

# fill cells, widest first
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
