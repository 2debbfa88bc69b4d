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

# The centre column keeps more of M2 to M5 back. In run top-16 the global
# route had no overflow there, while the detailed router left 17,000 of
# its 22,652 markers in the column, four fifths of them on M2 to M4 at
# the pins of its crowded cells (end-of-line keep-out, shorts, spacing).
# COLUMN_ADJUSTMENTS replaces the list for a trial.
set column_adjustments {M2 0.35 M3 0.3 M4 0.2 M5 0.15}
if {[info exists ::env(COLUMN_ADJUSTMENTS)]} {
  set column_adjustments $::env(COLUMN_ADJUSTMENTS)
}

# A region adjustment takes a share of the tracks of the gcells at the
# region's edges, and where such a gcell has no track left, because a
# partition covers it, its capacity wraps to 65,535 (GRT-0114). In run
# top-29 that gave 454 gcell edges of M3 along the column's edges
# unlimited room, so the global route showed no overflow where the
# detailed router then left most of its markers. The column therefore
# stops this far short of the partitions, more than two gcells of 0.54 um.
set region_inset 1.5

# set the router's layer adjustments, the column's over the rest
proc set_route_adjustments {} {
  global route_adjustments column_adjustments region_inset
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set left [expr {double([[[$block findInst u_bank0] getBBox] xMax]) / $dbu + $region_inset}]
  set right [expr {double([[[$block findInst u_bank1] getBBox] xMin]) / $dbu - $region_inset}]
  set bottom [expr {double([$core yMin]) / $dbu + $region_inset}]
  set top [expr {double([$core yMax]) / $dbu - $region_inset}]
  dict for {layer adjustment} $column_adjustments {
    set_global_routing_region_adjustment [list $left $bottom $right $top] -layer $layer -adjustment $adjustment
  }
  puts "Centre column [format {%.2f to %.2f um} $left $right]: layer adjustments $column_adjustments"
}

# Detailed routing starts only from a global route that meets setup at
# the slow corner within this many ps.
set route_setup_floor -20

# fill cells, widest first
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
