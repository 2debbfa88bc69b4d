# Swap the bank's scan_in[2] and scan_in[3] in a written netlist
s/(scan_in\[2\])/(SWAP_MARK)/
s/(scan_in\[3\])/(scan_in[2])/
s/(SWAP_MARK)/(scan_in[3])/
