# the first filler of the routed slice becomes a buffer that no flow command names and synthesis never made
0,/^ *- FILLER_[0-9_]* FILLER_ASAP7_75t_R /s//    - spare_buffer BUFx2_ASAP7_75t_R /
