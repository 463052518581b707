# steps that both levels take in their ECO stage on the routed database

# master of every cell but fillers, to tell afterwards what the repairs changed
proc cell_census {} {
  set census {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} {
      dict set census [$inst getName] $master
    }
  }
  return $census
}

proc report_changes {before after} {
  set added {}
  set removed 0
  set resized 0
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      incr removed
    } elseif {[dict get $after $name] ne $master} {
      incr resized
    }
  }
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      regsub {[0-9_]+$} $name {} kind
      dict incr added $kind
    }
  }
  set total 0
  dict for {kind count} $added {
    puts "eco: added $count cells named $kind*"
    incr total $count
  }
  puts "eco: $total cells added, $removed removed, $resized resized"
}

# slew, capacitance and fanout violations of every mode at both corners, on the parasitics as loaded
proc limit_violations {} {
  set count 0
  foreach {mode sdc} $::env(MODES) {
    set_mode $mode
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    incr count [regexp -all -line {VIOLATED} $text]
  }
  set_mode [lindex $::env(MODES) 0]
  puts "eco: $count slew, capacitance and fanout violations"
  return $count
}

# router markers of the whole layout, which must be none
proc check_router_markers {report} {
  drt::check_drc -output_file $report
  set channel [open $report]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "eco: $markers router markers, see $report"
  if {$markers > 0} {
    error "eco: $markers router markers left"
  }
}

# fill, supplies, the released database and its parasitics and reports. The extraction below drops the
# router's patches, so the database and DEF are written first.
proc finish_level {} {
  filler_placement $::fill_cells
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement -verbose
  check_supplies

  save_stage final
  write_verilog $::out/final.v

  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/final.spef
  read_spef $::out/final.spef

  report_clock_skew
  report_clock_skew -hold
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $::out/final_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $::out/final_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out/final_electrical.rpt
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_design_area
}
