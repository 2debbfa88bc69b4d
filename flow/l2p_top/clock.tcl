# Top clock tree settings

# Estimate clock wires on M5, in place of the platform's average of
# 51 ohm/um. The global router put the top's clock wires on M2 to M5,
# almost none on M6 and M7, and with estimates on M6 the east banks' clock
# pins came out 80 ps late after global route.
set_wire_rc -clock -layer M5

# tree cells, all RVT like the flops
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# After the tree, the SDC is read again with clock_tree_built set, so
# that clocks propagate and the port budgets count from the registers'
# mean clock arrival.
set clock_tree_built 1

# Hold repair margin. The partitions keep 10 ps for flat timing inside
# them, and the top keeps the same on its paths into them.
set hold_margin 10

# A partition's registers should see the clock within this many ps of the
# top's mean register arrival, counting the partition's own insertion
# delay, which is the port registers' skew allowed at sign-off.
set partition_skew_limit 30

# the clock gate whose output the SDC defines as csr_clk
set csr_gate u_clock_unit.u_csr_gate.u_icg
