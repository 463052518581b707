lassign $argv top filelist sdc out_dir
set blackboxes [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# slow corner, cells first and macros last, because the first library sets the units
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_CELL_LEFS)

# registers keep their names, polarity and count, so that the rtl and equivalence checks can pair them
set_flatten_separator .
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# flops have only QN, so where a flop's value is read in both phases the second phase costs an inverter
if {$::env(SYNTH_WIRE_PRICE) ne ""} {
    set_layout_estimate -figures [list wire_price $::env(SYNTH_WIRE_PRICE)]
}

set channel [open $filelist]
set sources [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel
foreach box $blackboxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# the reset synchronizers' test bypass is built from instantiated cells that must stay as written
set bypass [get_cells -quiet {*u_test_invert *u_reset_select *u_open_select}]
if {[llength $bypass]} {
    set_dont_touch $bypass
}

# the mbist select flop is an instantiated cell whose output pin the mode constraints name
set select [get_cells -quiet u_mbist_select.u_flop]
if {[llength $select]} {
    set_dont_touch $select
}

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

report_cell_usage -flat > $out_dir/cells.rpt
report_design_area >> $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns >> $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_results
