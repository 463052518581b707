# the first spare flop's scan input leaves its tie net for scan_in[0], so chain 0 forks at its start, and
# the port scan_out[1] moves to a net of its own, so chain 1 ends short of its port
s/^\(    - spare_00_low .*\) ( spare_00_flop SI )/\1/
s/^\(    - scan_in\[0\] ( PIN scan_in\[0\] )\)/\1 ( spare_00_flop SI )/
s/ ( PIN scan_out\[1\] )//
s/^\(    - scan_out\[1\] + NET \)[^ ]*/\1scan_out_open/
