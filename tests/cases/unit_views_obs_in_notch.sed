# puts the router's obstruction of the whole bounding box back on M5, over the notch
# edits: abstract
# error: meets the notch
/^  SIZE /{h;s/^  SIZE \([0-9.]*\) BY \([0-9.]*\) ;$/    LAYER M5 ;\n      RECT 0 0 \1 \2 ;/;x}
/^  OBS$/G
