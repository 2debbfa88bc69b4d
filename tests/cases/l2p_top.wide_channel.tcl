# Deliberately bad top: the merger is moved 4 um east, which widens the
# channel in front of it past the limit.
read_db $::env(DB)
set block [ord::get_db_block]
set merger [$block findInst u_merger]
lassign [$merger getLocation] x y
$merger setPlacementStatus PLACED
$merger setLocation [expr {$x + 4 * [$block getDbUnitsPerMicron]}] $y
puts "Moved u_merger from x [expr {double($x) / [$block getDbUnitsPerMicron]}] um by 4 um east"
write_db $::env(BAD_DB)
