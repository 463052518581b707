# reads the sign-off command's SDC procedures again at the top of the slice's written constraints
# error: source is no plain SDC command
/^current_design /a source /opt/signoff/sdc.tcl
