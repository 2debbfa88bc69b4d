# Partition timing view
# Units are ps and fF, as the ASAP7 Liberty gives them.

# The view carries the clock alone. The top applies its own drivers, loads,
# uncertainty and derates, and a driving cell here would be counted into
# every arc of the model.
create_clock -name clk -period 1111 [get_ports clk]
