# Merger ECO stage

set stage_start [clock seconds]
source flow/l2p_merger/setup.tcl
source flow/lib/cts.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
load_platform $ram_master
read_db $out/5_3_route.odb
load_parasitics_model
set_flow_dont_use
unset_dont_use [get_lib_cells */SDFH*]
source flow/l2p_merger/clock.tcl
source flow/l2p_merger/route.tcl
source flow/l2p_merger/eco.tcl
read_constraints $func_sdc

# Time the routed block with extracted parasitics at each corner. Global
# route estimates read the port paths 10 ps better than sign-off did.
source flow/lib/final.tcl
extract_corners $out/5_4_eco_before.spef
report_stage 5_4_eco_before
report_corner_figures 5_4_eco_before $stage_start

# Repair with the margins that the extracted timing asks for, new cells
# placed beside their loads. Buffer removal crashed in repair_timing on
# extracted parasitics, so setup repair keeps the buffers that it finds.
set before [instance_masters]
repair_design -slew_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
# Hold: mend_hold first, which sizes each delay cell against the slow
# corner's delay within the pin's setup slack, and the resizer after it
# for what is left. In the other order the resizer put 39 HB4xp67 and 4
# BUFx2 on the scan-enable tree, one on its trunk, which left setup at
# -138.6 ps at SS on extraction against -41.0 ps before (run merger-18).
unset_dont_use [get_lib_cells $eco_delay_cells]
mend_hold $eco_hold_margin $hold_mend_cells $hold_slow_factor placement
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $eco_delay_cells]

# legalize the new and resized cells alone
set locked {}
if {$eco_lock_unchanged} {
  set locked [lock_unchanged $before]
}
detailed_placement
unlock_instances $locked
check_placement -verbose
global_connect

# Route every net again, from a fresh global route with the stage's layer
# adjustments. Every wire is destroyed first, so the detailed route starts
# from nothing either way. The incremental global route that this stage
# used before, which kept the route stage's guides for the nets that the
# repairs left alone, stopped with GRT-0232 after 35 minutes once the hold
# repair had put 787 delay cells beside the input registers (run
# merger-15); the full global route has its overflow rounds to spread
# them.
unroute_all
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route_clean $out 5_4_eco

# The detailed route is bounded to 24 rounds (the router counts from 0).
# Both reroutes of this stage so far came down to 3 markers by round 16
# and kept them through every later round they reached (39 and 46); in
# the second, round 47 then ran on one worker for over an hour, and the
# run had no database after nearly four hours (runs merger-15 trial and
# merger-16). The route stage reached its last marker by round 21.
detailed_route -output_drc $out/reports/5_4_eco_drc.rpt -drc_report_iter_step 10 -verbose 1 \
  -droute_end_iter 23
set markers [count_drc_markers $out/reports/5_4_eco_drc.rpt]
puts "ECO detailed route: $markers markers left"

# time the result on its global routes and save it
estimate_parasitics -global_routing
check_supply
report_stage 5_4_eco
report_corner_figures 5_4_eco $stage_start
set channel [open $out/reports/5_4_eco_figures.txt a]
puts $channel "drc_markers $markers"
close $channel
save_layout_image $out/reports/5_4_eco.png
write_db $out/5_4_eco.odb
