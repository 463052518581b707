# fabric response valid left without its reset
/^      out_valid <= 1'b0;$/d
