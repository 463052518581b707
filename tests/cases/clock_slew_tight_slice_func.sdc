# functional constraints of the slice with a clock-path slew limit of 10 ps, which no tree meets
source constraints/aou_slice_func.sdc

set_max_transition -clock_path 10 [all_clocks]
