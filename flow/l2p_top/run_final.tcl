# Top final stage, slow corner alone

source flow/l2p_top/setup.tcl
read_db $::env(ROUTED_DB)
read_timing_views slow
load_top_parasitics
source flow/l2p_top/clock.tcl
source flow/l2p_top/route.tcl
source flow/lib/names.tcl

# keep cell, net and port names apart for the netlist
separate_names

# Fill with every threshold flavour, since the placer fills each gap with
# the flavour of the rows' implant and stops where one is missing.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# fill the rows and connect the fill's supply pins
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply

# Write the database and the DEF before extraction, which drops the
# detailed router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# Extract with the platform's rules, which serve both corners, since
# ASAP7 has one set. Hold at the fast corner is timed on this SPEF in a
# session of its own (run_hold.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef

# read the constraints on the extracted wires, from which the port budgets
# take the mean clock arrival
read_constraints $func_sdc

# time setup and hold at the slow corner
report_stage 6_final
sta::redirect_file_begin $out/reports/6_final_skew.txt
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
sta::redirect_file_end
report_partition_clocks $out/reports/6_final_partition_clocks.txt slow
save_layout_image $out/reports/6_final.png
