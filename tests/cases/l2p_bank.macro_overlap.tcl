# Deliberately bad bank floorplan: one SRAM is moved onto its neighbour.
source flow/l2p_bank/floorplan.tcl
set moved [lindex [macros_of $ram_master] 1]
set kept [lindex [macros_of $ram_master] 0]
lassign [$kept getLocation] x y
$moved setPlacementStatus PLACED
place_macro -macro_name [$moved getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 10.8}]] -orientation MY -exact -allow_overlap
