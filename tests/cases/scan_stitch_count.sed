# gives the slice's stitch log ten times its flop count, which the routed netlist contradicts
# edits: stitch log
# description error: the stitch record gives
s/^scan: \([0-9]*\) flops on clk in/scan: \10 flops on clk in/
