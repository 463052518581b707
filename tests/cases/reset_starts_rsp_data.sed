# bit 9 of the slice's response data held high, as if its flop's D pin were shorted to the supply
/\\u_egress\.rsp_data\[9\]\$_/,/);/s/\.D([^)]*)/.D(1'b1)/
