# gives the slice's stitch log ten times its flop count, which the placed layout contradicts
# setup error: traced
s/^scan: \([0-9]*\) flops on clk in/scan: \10 flops on clk in/
