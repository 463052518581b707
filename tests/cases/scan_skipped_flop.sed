# in_data[100] takes the scan input of in_data[126], which drops out of chain 5 of the routed slice
# failing chains: scan_in[5]
s/\.SI(_02152_)/.SI(_01444_)/
