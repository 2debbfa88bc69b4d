# Cut one flop out of the bank's chain 5

# Hang the SI of the eleventh flop on the tenth one's SI net, so that the
# tenth flop drives no chain and two flops load one chain net.
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[5\]"] getNet]
for {set step 0} {$step < 10} {incr step} {
  set flop [lindex [scan_successors $net 0 0] 0 1]
  set net [[$flop findITerm QN] getNet]
}
set skipped $flop
set next [lindex [scan_successors $net 0 0] 0 1]
set target [[$skipped findITerm SI] getNet]
puts "broken_chain: SI of [$next getName] moved onto [$target getName], skipping [$skipped getName]"
[$next findITerm SI] disconnect
[$next findITerm SI] connect $target
