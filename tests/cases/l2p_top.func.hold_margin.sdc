# Deliberately bad constraints: the functional mode with 300 ps of hold
# uncertainty, which no path of one core cycle meets.
source constraints/l2p_top.func.sdc
set_clock_uncertainty -hold 300 [all_clocks]
