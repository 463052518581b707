# D pin of the fabric port 0 response valid flop driven unknown, as if its reset logic were lost
/\\g_fabric\[0\]\.u_port\.out_valid\$/,/);/s/\.D([^)]*)/.D(1'bx)/
