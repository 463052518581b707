# the first spare flop of the routed slice gets a digit more in its x coordinate, so it stands far from its
# listed place
# error: the list gives
0,/^ *- spare_[0-9]*_flop SDFH[^ ]* + [A-Z]* ( [0-9]* /s/\(^ *- spare_[0-9]*_flop SDFH[^ ]* + [A-Z]* ( \)\([0-9]*\) /\1\21 /
