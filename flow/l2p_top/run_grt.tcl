# Top global route stage, slow corner alone

source flow/l2p_top/setup.tcl
source flow/lib/route.tcl
read_db $out/5_1_cts.odb
read_timing_views slow
load_top_parasitics
set_flow_dont_use
source flow/l2p_top/clock.tcl
source flow/l2p_top/route.tcl

# route signals on M2 to M7 and clocks on M4 to M7
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route_clean $out 5_2_grt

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
global_route -end_incremental -congestion_report_file $out/reports/5_2_grt_repair_design_congestion.rpt

# Repair setup by sizing and hold at this corner on the routed wires, then
# legalize. Hold at the fast corner keeps the margin that its own session
# gave it after the tree.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -skip_buffering
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_2_grt_repair_timing_congestion.rpt

# Repair slews once more on the final global route, then legalize.
# Without this pass two nets into the partitions ended the stage over the
# 320 ps limit.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_2_grt_final_repair_congestion.rpt

# ASAP7's technology LEF states no antenna rules, so this is expected to
# find nothing
repair_antennas -iterations 3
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
