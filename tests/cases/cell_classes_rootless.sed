# the first repair cell named in the routed slice's nets loses its input, so its buffer tree has no root
0,/( load_slew[0-9]* A )/s/( load_slew[0-9]* A )//
