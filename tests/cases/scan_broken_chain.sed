# leaves the scan input of flop 100 of chain 9 of the routed slice unconnected, so the trace back from
# scan_out[9] cannot reach a scan input
# description error: cannot reach a scan_in
/ @chain 9 flop 100@ *(/,/;/s/\.SI([^)]*)/.SI()/
