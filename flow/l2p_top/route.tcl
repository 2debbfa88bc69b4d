# Top routing settings

# Keep part of the lower layers' tracks back from the global router, so
# that the detailed router finds room at the cells' pins. M6 and M7 keep
# none, because over the partitions they are the only routing layers, and
# the platform's 0.25 on every layer left the router still overflowing
# after 19 of its 50 rounds (30 minutes).
set route_adjustments {M2 0.15 M3 0.1 M4 0.05 M5 0.05 M6 0 M7 0}

# Detailed routing starts only from a global route that meets setup at
# the slow corner within this many ps.
set route_setup_floor -20

# fill cells, widest first
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
