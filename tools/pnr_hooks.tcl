# repairs on the routed database on extracted parasitics, then the markers that its rounds leave; its repair
# of limits also buffers pins that sit at a limit, so it runs only where the timer finds one broken
proc repair_routed {hold_margin repair_limits rules} {
  set options [list -hold_margin $hold_margin -hold_args [list -hold_missed_only] -extract_args [list -ext_model_file $rules]]
  if {!$repair_limits} {
    lappend options -skip_design
  }
  repair_routed_timing {*}$options
  finish_route
}

# hold repair to the margin alone: without -hold_missed_only the repair also pads every end that meets the
# margin narrowly, which took 1,001 buffers in the top and 432 in the slice at global route
proc repair_hold {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}
