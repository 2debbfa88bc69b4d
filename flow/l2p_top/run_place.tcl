# Top placement stage

source flow/l2p_top/setup.tcl
read_db $out/3_gplace.odb
read_timing_views
load_top_parasitics
read_constraints $func_sdc
free_scan_inputs
set_flow_dont_use

# buffer every port, then repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin
detailed_placement

# Repair setup with the clocks still ideal, then the slews of the cells
# that legalization moved, and legalize again.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_design -slew_margin $slew_margin
detailed_placement
check_placement -verbose
global_connect

# time the placed design at the slow corner, scan inputs held low again
hold_scan_inputs
estimate_parasitics -placement
check_supply
check_constraints
report_stage 4_place
report_checks -path_delay max -corner slow -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/reports/4_place_worst_path.txt
puts [format "4_place at the slow corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Estimate congestion with a global route that is not kept. The clock has
# no tree yet, so its net is left out.
global_route -allow_congestion -congestion_iterations 5 -skip_large_fanout_nets 1000 \
  -congestion_report_file $out/reports/4_place_congestion.rpt -verbose

# picture without the supply grid, which would hide the cells
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out/reports/4_place.png
write_db $out/4_place.odb
