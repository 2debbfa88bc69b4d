# Deliberately bad bank constraints: the crossbar response outputs get no
# budget, which leaves their endpoints unconstrained.
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock clk -max 881 [all_inputs -no_clocks]
set_input_delay -clock clk -min 0 [all_inputs -no_clocks]
set outputs {}
foreach port [all_outputs] {
  if {![string match xb_rsp_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set_output_delay -clock clk -max 881 $outputs
set_output_delay -clock clk -min 0 $outputs
