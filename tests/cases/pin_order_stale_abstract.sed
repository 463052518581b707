# moves scan_in[5] in the slice's abstract to the south end of its edge, away from the pin of the layout
# edits: abstract
# error: place pin scan_in[5] differently
/^  PIN scan_in\[5\]$/,/^  END scan_in\[5\]$/s/RECT .*/RECT 113.1 0.5 113.184 0.524 ;/
