# Top level, scan shift mode
# Units are ps and fF, as the ASAP7 Liberty gives them.

# core clock at the shift rate
set period 10000
create_clock -name clk -period $period [get_ports clk]

# The clock unit's gate passes every edge while scan_en is high, so the CSR
# registers shift on clk itself. The timer passes no edge through a gate
# whose test enable is held high, so the gate's output gets a clock of its
# own at the same rate.
create_generated_clock -name csr_clk -source [get_ports clk] -divide_by 1 \
  [get_pins u_clock_unit.u_csr_gate.u_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable and test mode are high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs are instances of the top only when the levels are timed flat.
# They have only a typical view, so they take 10% each way wherever their
# Liberty is loaded.
foreach master {fakeram7_64x256 fakeram_256x128} {
  set sram [get_lib_cells -quiet */$master]
  if {[llength $sram]} {
    set_timing_derate -early 0.90 -cell_delay $sram
    set_timing_derate -late 1.10 -cell_delay $sram
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port is timed on clk in this mode, with the tester's 4.0 ns.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
