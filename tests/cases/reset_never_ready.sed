# slice init_done held low, so the request ports never open
s/^      init_done <= bias_init_done;$/      init_done <= 1'b0;/
