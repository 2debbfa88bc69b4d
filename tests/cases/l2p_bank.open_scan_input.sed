# Leave the pin on the bank's scan_in[6] open in a written netlist
s/\(\.[A-Z]*\)(scan_in\[6\])/\1()/
