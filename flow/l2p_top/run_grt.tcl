# Top global route stage, slow corner alone

source flow/l2p_top/setup.tcl
source flow/lib/route.tcl
read_db $out/5_1_cts.odb
read_timing_views slow
load_top_parasitics
set_flow_dont_use
source flow/l2p_top/clock.tcl
source flow/l2p_top/route.tcl

# The router takes a net for a clock net only where the timer finds a
# clock, so the constraints are read before the route as well. Without
# them it found no clock net (run top-13), routed the clock as a signal on
# M2 to M7, and took the net to the east partitions' branch 282 um round
# a 105 um span past the full east arm (run top-12), which put the east
# banks' and the merger's clock pins 52 to 74 ps late.
read_constraints $func_sdc
free_scan_inputs

# route signals on M2 to M7 and clocks on M4 to M7
set_route_adjustments
global_route_clean $out 5_2_grt

# End an incremental route after a repair, and allow it to end with a few
# congested gcells, which the detailed router clears, rather than route
# every net again. After the hold repair the incremental route left one
# overflow in one gcell at the east arm's south edge (run top-14, second
# try); a fresh route of every net then ended without overflow, but took
# the clock net to the east banks' and the merger's branch round the
# full arm again, which put their clock pins 119 to 131 ps late and setup
# at -96.7 ps (third try). More than the limit stops the stage.
set incremental_overflow_limit 10

proc finish_incremental_route {name} {
  global out incremental_overflow_limit
  set report $out/reports/${name}_congestion.rpt
  file delete -force $report
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  set overflow 0
  if {[file exists $report]} {
    set channel [open $report]
    set overflow [regexp -all {violation type:} [read $channel]]
    close $channel
  }
  puts "Incremental global route after $name: $overflow congested gcells"
  if {$overflow > $incremental_overflow_limit} {
    error "the incremental route after $name left $overflow congested gcells, over $incremental_overflow_limit, in $report"
  }
}

# Read the constraints on the routed wires. The port budgets count from
# the register nearest the mean clock arrival, and one chosen on
# placement estimates arrived 200 ps after the mean once the clock was
# routed, which moved every port budget by as much.
estimate_parasitics -global_routing
read_constraints $func_sdc
free_scan_inputs

# repair slew and capacitance on the routed wires, then legalize
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
finish_incremental_route 5_2_grt_repair_design

# Repair setup by sizing and hold at this corner on the routed wires, then
# legalize. Hold at the fast corner keeps the margin that its own session
# gave it after the tree.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -skip_buffering
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
global_route -start_incremental
detailed_placement
finish_incremental_route 5_2_grt_repair_timing

# Repair slews once more on the final global route, then hold at this
# corner, and legalize. Without this pass two nets into the partitions
# ended the stage over the 320 ps limit; without the hold repair after it,
# a pass-through input whose HB4 hold cell it had resized to a buffer
# missed hold by 75 ps (run top-14, fourth try).
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
global_route -start_incremental
detailed_placement
finish_incremental_route 5_2_grt_final_repair

# No antenna repair: ASAP7's technology LEF states no antenna rules and
# the platform has no diode cell. In run top-28 the incremental route
# before it ended with congestion, and the parasitics estimate after
# repair_antennas then found no global routes (EST-0005).
check_placement -verbose
global_connect

# judge setup at the slow corner before the detailed route, scan inputs
# held low again
hold_scan_inputs
estimate_parasitics -global_routing
check_supply
check_constraints
report_stage 5_2_grt
report_partition_clocks $out/reports/5_2_grt_partition_clocks.txt slow
save_layout_image $out/reports/5_2_grt.png
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $route_setup_floor} {
  write_db $out/5_2_grt_slow.odb
  error "setup misses by more than [expr {-$route_setup_floor}] ps after global route, kept as 5_2_grt_slow.odb"
}
write_db $out/5_2_grt.odb
