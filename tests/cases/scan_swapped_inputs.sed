# swaps the scan inputs of chains 3 and 4 of the routed slice
# failing chains: scan_in[3] scan_in[4]
s/(scan_in\[3\])/(scan_in_swap)/
s/(scan_in\[4\])/(scan_in[3])/
s/(scan_in_swap)/(scan_in[4])/
