# Top floorplan stage

source flow/l2p_top/setup.tcl
foreach file [platform_lefs] {
  read_lef $file
}
foreach partition $partitions {
  read_lef $view_dir/$partition.lef
}
read_timing_views
read_verilog $out/1_synth.v
link_design $design
read_constraints $func_sdc

# swap in the scan flops and chain them in netlist order until placement
swap_scan_flops scan_en
stitch_scan_chains $scan_chains scan_in scan_out

source $floorplan_script
global_connect

# check and save
check_macros
check_supply
check_constraints
report_floorplan $out/reports/2_floorplan.txt
write_db $out/2_floorplan.odb
