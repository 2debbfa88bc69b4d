# Merger detailed route stage

set stage_start [clock seconds]
source flow/l2p_merger/setup.tcl
source flow/lib/route.tcl
load_platform $ram_master
read_db $out/5_2_grt.odb
load_parasitics_model
source flow/l2p_merger/clock.tcl
source flow/l2p_merger/route.tcl
read_constraints $func_sdc

# Route along the global route, on the layers that load_parasitics_model
# set, until the router finds nothing left. On the older floorplan, with
# no M3 reserve and the row pins at the banks' pitch, the markers fell
# only from 31,024 to 18,827 in three rounds, most of them on M3, and the
# stage was bounded to those rounds (runs merger-10 and merger-11). The
# floorplan, density and reserve of run merger-14 route globally without
# overflow with M3 at 59% of its tracks, so the route now runs to its end.
detailed_route -output_drc $out/reports/5_3_route_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $out/reports/5_3_route_antennas.txt

# count what the router left
set markers [count_drc_markers $out/reports/5_3_route_drc.rpt]
puts "Detailed route: $markers markers left"
set channel [open $out/reports/5_3_route_figures.txt w]
puts $channel "drc_markers $markers"
puts $channel "runtime_s [expr {[clock seconds] - $stage_start}]"
close $channel
save_layout_image $out/reports/5_3_route.png
write_db $out/5_3_route.odb
