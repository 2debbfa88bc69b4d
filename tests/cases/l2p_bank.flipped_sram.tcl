# Deliberately bad bank floorplan: the west SRAM column is not mirrored,
# so its pins face the west edge instead of the logic column.
source flow/l2p_bank/floorplan.tcl
foreach ram [macros_of $ram_master] {
  if {[$ram getOrient] eq "MY"} {
    lassign [$ram getLocation] x y
    $ram setPlacementStatus PLACED
    place_macro -macro_name [$ram getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation R0 -exact -allow_overlap
  }
}
