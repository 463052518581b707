# leaves the scan input of flop 4 of chain 5 of the routed slice unconnected
# failing chains: scan_in[5]
# failure: X/Z
/ @chain 5 flop 4@ *(/,/;/s/\.SI([^)]*)/.SI()/
