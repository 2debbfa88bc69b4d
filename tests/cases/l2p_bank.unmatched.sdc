# Deliberately bad bank constraints: one budget names a port that the
# bank does not have, which the flow must stop on.
source constraints/l2p_bank.func.sdc
set_input_delay -clock clk -max 800 [get_ports xb_req_tag]
