# a decap of the kit, which has no timing view, written into the routed slice as the flow writes fillers
/^endmodule/i\
 DECAPx10_ASAP7_75t_R decap_case ();
