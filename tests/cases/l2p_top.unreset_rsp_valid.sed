# Take the reset off the front end's response valid register
s/^      port_valid <= 1'b0;$/      port_valid <= port_valid;/
