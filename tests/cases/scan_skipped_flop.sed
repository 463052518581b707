# flop 3 of chain 5 of the routed slice drops out of the chain: its output is left open, and an inverter
# passes its scan input on to flop 4, so the chain is one flop short with its polarity kept
# failing chains: scan_in[5]
# failure: length
/ @chain 5 flop 3@ *(/,/;/{
/\.QN(/{
h
s/.*\.QN(\([^)]*\)).*/\1/
x
s/\.QN([^)]*)/.QN()/
}
/\.SI(.*;/{
G
s/\.SI(\([^)]*\))\(.*\)\n\(.*\)/.SI(\1)\2\n INVx1_ASAP7_75t_R scan_skip (.A(\1), .Y(\3));/
}
}
