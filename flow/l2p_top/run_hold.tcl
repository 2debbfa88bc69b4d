# Top hold stage, fast corner alone

# With both corners loaded, the timer gives csr_clk the slow corner's
# latency up to its gate at the fast corner too, so hold at the fast corner
# is repaired and reported in a session of its own, as sign-off times it.
set stage_start [clock seconds]
source flow/l2p_top/setup.tcl
source flow/lib/cts.tcl
set stage $::env(HOLD_STAGE)
read_db $::env(HOLD_DB)
read_timing_views fast
load_top_parasitics
set_flow_dont_use
source flow/l2p_top/clock.tcl

# Read wire estimates before routing and the extracted SPEF after it, and
# the constraints on them, since the port budgets count from the register
# nearest the mean clock arrival that these wires give.
if {[info exists ::env(HOLD_SPEF)]} {
  read_spef $::env(HOLD_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints $func_sdc
free_scan_inputs

# Repair hold with the margin, first by delay cells sized to each
# register's miss (clock.tcl), then by repair for the rest, and legalize
# the new cells.
if {[info exists ::env(HOLD_OUT)]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
  mend_hold $hold_margin $hold_mend_cells_fast 3.0 placement
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells $hold_delay_cells]
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
}

# report hold at the fast corner, scan inputs held low again
hold_scan_inputs
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/reports/${stage}_hold_fast.txt
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set channel [open $out/reports/${stage}_hold_fast_figures.txt w]
puts $channel [format "hold_wns_fast_ps %.1f" $hold]
puts $channel [format "hold_tns_fast_ps %.1f" $hold_tns]
puts $channel "runtime_s [expr {[clock seconds] - $stage_start}]"
close $channel
report_partition_clocks $out/reports/${stage}_partition_clocks_fast.txt fast
puts [format "%s at the fast corner alone: hold WNS %.1f ps, TNS %.1f ps" $stage $hold $hold_tns]
if {[info exists ::env(HOLD_OUT)]} {
  check_supply
  write_db $::env(HOLD_OUT)
}
