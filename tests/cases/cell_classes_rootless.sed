# the first repair cell named in the routed slice's nets loses its input, so its buffer tree has no root
0,/( rebuffer[0-9]* A )/s/( rebuffer[0-9]* A )//
