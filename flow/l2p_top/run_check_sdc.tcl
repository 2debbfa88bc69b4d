# Top constraint check

source flow/l2p_top/setup.tcl
read_db $out/3_gplace.odb
read_timing_views
set mode $::env(MODE)
read_constraints [set ${mode}_sdc]

# The shift mode defines csr_clk on the gate's output, so both modes are
# held to every check, unconstrained endpoints included.
check_constraints
