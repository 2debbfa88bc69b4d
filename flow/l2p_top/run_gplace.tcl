# Top global placement stage

source flow/l2p_top/setup.tcl
read_db $out/2_floorplan.odb
read_timing_views
load_top_parasitics
read_constraints $func_sdc
free_scan_inputs
set_flow_dont_use

# place for timing, put the pass-through stages at the column's ends, then
# chain the flops by where they landed
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
source flow/l2p_top/pass_stages.tcl
stitch_scan_chains $scan_chains scan_in scan_out
global_connect

# check and save
hold_scan_inputs
check_supply 0
check_constraints
write_db $out/3_gplace.odb
