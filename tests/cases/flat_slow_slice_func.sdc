# functional constraints with every cell of one slice copy 30% slower, so that its tree clocks late against the top's
source constraints/aou_func.sdc

set_timing_derate -early -cell_delay 1.30 [get_cells u_slice_nw/*]
set_timing_derate -late -cell_delay 1.30 [get_cells u_slice_nw/*]
