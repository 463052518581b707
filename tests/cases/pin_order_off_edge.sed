# moves scan_in[5] of the routed slice to x = 63.142 um, inside the core and off every side
# error: lies on no side of the outline
/^ *- scan_in\[5\] /,/;/s/PLACED ( [0-9]* /PLACED ( 63142 /
