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

# Every port takes the tester's 4.0 ns. Each counts from the mean clock
# arrival at the registers that it meets, as in the functional mode: the
# AXI4-Lite ports and their reset from csr_clk's, whose registers are
# clocked through the CSR gate, and every other port from clk's.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set csr [at_mean_arrival csr_clk]
set csr_inputs [get_ports {csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid csr_bready csr_araddr[*] csr_arvalid csr_rready csr_rst_n}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready csr_rdata[*] csr_rresp[*] csr_rvalid}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $csr_inputs $port] < 0} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $csr_outputs $port] < 0} { lappend outputs $port }
}
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$csr -max 4000 $csr_inputs
set_input_delay {*}$csr -min 0 $csr_inputs
set_output_delay {*}$csr -max 4000 $csr_outputs
set_output_delay {*}$csr -min 0 $csr_outputs
