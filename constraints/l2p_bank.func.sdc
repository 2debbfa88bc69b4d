# Bank partition, functional mode

# Core clock. Times are in ps and loads in fF, the units of the ASAP7
# Liberty.
set period 1111
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets, derived in the plan (section Partition port budgets). A port
# register inside the bank gets 200 ps, pin to register with setup for an
# input and clock to pin for an output. With 30 ps of setup uncertainty
# that leaves 1,111 - 30 - 200 = 881 ps outside for the top's register,
# its wire and the 55 ps of skew between the levels' port registers. The
# minimum delays are 0, so the bank meets hold on its own.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![string match scan_* $name] && $name ne "test_mode"} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set_input_delay {*}$outside -max 881 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 881 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan enable is left free in this mode, so that the flow times and
# repairs its paths. It reaches the SE pin of every flop (about 3,900),
# through a buffer tree of three levels (about 200 ps) and an SE setup of
# 70 ps, so it gets half the period inside and 555 ps outside. Test mode
# shares the budget, and so do the scan data ports: they carry data only
# while shifting, and the chain ends lie wherever stitching by placement
# puts them.
set_input_delay {*}$outside -max 555 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 555 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
