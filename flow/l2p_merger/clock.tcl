# Merger clock tree settings

# Estimate clock wires on M5, where the trunks run, in place of the
# platform's average of 51 ohm/um, which overstates the tree's delay.
set_wire_rc -clock -layer M5

# tree cells, all RVT like the flops
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# After the tree, the SDC is read again with clock_tree_built set, so
# that clocks propagate and the port budgets count from the registers'
# mean clock arrival.
set clock_tree_built 1

# The SRAM inputs need 50 ps of hold at every corner, and a block's hold
# reads 4 to 6 ps worse in flat timing than alone.
set hold_margin 10
