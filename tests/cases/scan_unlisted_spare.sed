# the first spare flop drops off the slice's spare list, so a scan flop stands on no chain without a reason
# edits: spare list
# description error: scan flops are on no chain and not listed as spares
0,/^[^ ]* SDFH[^ ]* .* spare [^ ]*$/{//d}
