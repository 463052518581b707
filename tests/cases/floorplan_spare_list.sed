# the first spare flop drops off the slice's spare list, and a flop of the first chain joins it
0,/^[^ ]* SDFH[^ ]* .* spare [^ ]*$/{//d}
$a\
u_egress.llc_req_data\\[123\\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 1.000 1.000 99 spare clk
