# a scan flop that is on no chain and not on the spare list joins the routed slice, clocked and tied low
# setup error: scan flops are on no chain of
/^endmodule/i\
 SDFHx1_ASAP7_75t_R unlisted_flop (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(1'b0));
