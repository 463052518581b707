# leaves the scan input of in_data[100] in chain 5 of the routed slice unconnected
# failing chains: scan_in[5]
# failure: X/Z
s/\.SI(_02152_)/.SI()/
