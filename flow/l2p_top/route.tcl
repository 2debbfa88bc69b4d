# Top routing settings

# Keep part of the lower layers' tracks back from the global router, so
# that the detailed router finds room at the cells' pins. M6 and M7 keep
# none, because over the partitions they are the only routing layers, and
# the platform's 0.25 on every layer left the router still overflowing
# after 19 of its 50 rounds (30 minutes).
#
# Keeping more of M2 to M5 back ({M2 0.35 M3 0.3 M4 0.2 M5 0.15}) to lift
# the crossing buses to M6 and M7 left 4,561 overflows on M6 over the east
# banks, where M6 is the only horizontal layer (run top-9).
# ROUTE_ADJUSTMENTS replaces the list for a trial.
set route_adjustments {M2 0.15 M3 0.1 M4 0.05 M5 0.05 M6 0 M7 0}
if {[info exists ::env(ROUTE_ADJUSTMENTS)]} {
  set route_adjustments $::env(ROUTE_ADJUSTMENTS)
}

# Detailed routing starts only from a global route that meets setup at
# the slow corner within this many ps.
set route_setup_floor -20

# fill cells, widest first
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
