# Bank routing settings

# Keep a quarter of each layer's tracks back from the global router, as
# the platform does, so that the detailed router finds room at the pins.
set route_adjustment 0.25

# Detailed routing starts only from a global route that meets setup at
# the slow corner within this many ps.
set route_setup_floor -20

# fill cells, widest first
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
