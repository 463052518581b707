proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set out_dir [setting OUT_DIR build/cell_classes]
set block_lef [setting BLOCK_LEF build/aou_slice/aou_slice.lef]
set inputs [dict create \
  slice [dict create layout [setting SLICE_LAYOUT build/aou_slice/final.odb] \
    placed [setting SLICE_PLACED build/aou_slice/place.odb] netlist [setting SLICE_NETLIST build/synth/aou_slice/aou_slice.v] \
    spares [setting SLICE_SPARES build/aou_slice/spare_cells.txt]] \
  top [dict create layout [setting TOP_LAYOUT build/aou/final.odb] \
    placed [setting TOP_PLACED build/aou/place.odb] netlist [setting TOP_NETLIST build/synth/aou/aou.v] \
    spares [setting TOP_SPARES build/aou/spare_cells.txt]]]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# a database is read as it is, a DEF over the platform's and the slice's abstracts
proc load_layout {path} {
  if {![file isfile $path]} {
    fail "$path: no such file"
    return 0
  }
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
      read_lef $platform/lef/$master.lef
    }
    if {[file isfile $::block_lef]} {
      read_lef $::block_lef
    }
    read_def $path
  }
  return 1
}

# instance names of a flat gate netlist, without the escapes of either format
proc netlist_names {path} {
  set names {}
  if {![file isfile $path]} {
    fail "$path: no such file"
    return $names
  }
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> cell name] && $cell ne "module"} {
      dict set names [string map {\\ {}} $name] $cell
    }
  }
  close $channel
  return $names
}

# spare cells and their tie cells by instance, from the list that the island placement writes. The list
# alone makes a cell a spare, because the rtl has registers and nets named spare too.
proc read_spares {path} {
  set spares {}
  if {![file isfile $path]} {
    fail "$path: no such file"
    return $spares
  }
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^(\S+) (\S+) -?[0-9]+\.[0-9]+ -?[0-9]+\.[0-9]+ ([0-9]+) (spare|tie) \S+$} $line -> name master island role]} {
      fail "$path line $number: unparsed: $line"
      continue
    }
    set name [string map {\\ {}} $name]
    if {[dict exists $spares $name]} {
      fail "$path line $number: $name is listed twice"
    }
    dict set spares $name [dict create master $master island $island role $role]
  }
  close $channel
  if {[dict size $spares] == 0} {
    fail "$path: lists no spare cell"
  }
  return $spares
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# buffers and inverters fed from the scan_en port through buffers and inverters alone
proc scan_enable_cone {block} {
  set cone {}
  set bterm [$block findBTerm scan_en]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "[$block getName]: no scan_en port"
    return $cone
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst] || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] 1
      lappend nets {*}[output_nets $inst]
    }
  }
  return $cone
}

# each instance by the command that placed it: synthesis by name, the flow's own cells by the names that
# buffer_ports, repair_design, repair_timing and insert_buffer give them, the tree and the test controls by
# their nets, taps, ties and fillers by their masters
set rows {
  synthesized {synthesized logic}
  scan_flops {of which scan flops}
  flop_inverters {of which inverters behind flops}
  tie {tie cells}
  port {port buffers}
  clock {clock tree}
  scan_enable {scan_en tree}
  hold {hold buffers}
  placement_repair {slew, capacitance and fanout repair at placement}
  late_repair {slew, capacitance and fanout repair after placement}
  setup_buffers {setup repair, buffers}
  setup_logic {setup repair, rebuilt logic}
  setup_clones {setup repair, cloned gates}
  tap {tap and end cells}
  standard {standard cells placed}
  spare {spare cells}
  spare_tie {spare tie cells}
  macro {SRAM macros}
  block {slice copies}
  filler {fillers (not counted)}
  decap {decaps (not counted)}
}
set sub_rows {scan_flops flop_inverters}
set standard_rows {synthesized tie port clock scan_enable hold placement_repair late_repair setup_buffers setup_logic setup_clones tap}
set hold_kinds {
  hold_scan {scan connection}
  hold_functional {functional}
  hold_port {port}
  hold_boundary {slice boundary}
}
set repair_kinds {
  repair_test {scan_en and test controls}
  repair_port {port nets}
  repair_boundary {slice pins}
  repair_fanout {fan-out of enables and selects}
  repair_long {long wires}
  repair_other {others}
}
# 32 input pins of about 0.5 fF, with some 5 um of wire each, load a net with about 45 fF, which is all
# that an x1 flop's output may drive (46 fF)
set fanout_limit 32

proc classify {inst synthesized placed clock_nets cone slice_master spares} {
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set name [plain_name $inst]
  if {[dict exists $spares $name]} {
    return [expr {[dict get $spares $name role] eq "tie" ? "spare_tie" : "spare"}]
  }
  if {$type eq "CORE_SPACER"} {
    return [expr {[string match DECAP* $cell] ? "decap" : "filler"}]
  }
  if {[$master isBlock]} {
    return [expr {$cell eq $slice_master ? "block" : "macro"}]
  }
  if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^(TAP_|PHY_EDGE_ROW_)} $name]} {
    return tap
  }
  if {[dict exists $synthesized $name]} {
    return synthesized
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  set input [input_net $inst]
  if {[is_buffer $inst] && $input ne "NULL" && [dict exists $clock_nets [$input getName]]} {
    return clock
  }
  if {[regexp {^((input|output)[0-9]+|port_buffer[0-9]*)$} $name]} {
    return port
  }
  if {[dict exists $cone [$inst getName]]} {
    return scan_enable
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    return tie
  }
  # repair_design and repair_timing share the rebuffer name, so a cell that the placed stage already holds
  # is taken as placement's design repair
  if {[regexp {^(rebuffer|split|load_slew|fanout|max_cap|max_length|wire)[0-9]+$} $name -> kind]} {
    if {[dict exists $placed $name]} {
      return placement_repair
    }
    return [expr {$kind in {rebuffer split} ? "setup_buffers" : "late_repair"}]
  }
  if {[regexp {^remap[0-9]+$} $name]} {
    return setup_logic
  }
  if {[regexp {^clone[0-9]+$} $name]} {
    return setup_clones
  }
  return ""
}

# a hold buffer's chain runs back and forward through the buffers that the flow put in, up to the cell
# or port that starts it and the pins that end it
proc chain_start {inst classes slice_master} {
  for {set step 0} {$step < 1000} {incr step} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $slice_master} {
      return boundary
    }
    if {![is_buffer $inst] || [dict get $classes [$inst getName]] in {synthesized clock}} {
      return cell
    }
  }
  return none
}

proc chain_ends {inst classes} {
  set ends {}
  set seen {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach net [output_nets $current] {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ends [list port [$bterm getName] ""]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_buffer $load] && [dict get $classes [$load getName]] ni {synthesized clock}} {
          if {![dict exists $seen [$load getName]]} {
            dict set seen [$load getName] 1
            lappend queue $load
          }
          continue
        }
        lappend ends [list pin "[plain_name $load]/[[$iterm getMTerm] getName]" [[$load getMaster] getName]]
      }
    }
  }
  return $ends
}

proc hold_kind {start ends slice_master} {
  set scan_only 1
  set kind ""
  foreach end $ends {
    lassign $end type pin cell
    if {$cell eq $slice_master} {
      return boundary
    }
    if {$type eq "port"} {
      set kind port
    }
    if {$type ne "pin" || ![string match */SI $pin]} {
      set scan_only 0
    }
  }
  if {$start eq "boundary"} {
    return boundary
  }
  # a chain that starts at a port counts as a port path even where it ends on scan inputs
  if {$start eq "port" || $kind eq "port"} {
    return port
  }
  return [expr {$scan_only ? "scan" : "functional"}]
}

# a repair cell's tree starts at the first driver behind it that is no buffer or inverter, or at an
# input port; a net with neither, or a walk that does not end, leaves the cell without a root
proc tree_root {inst} {
  set net [input_net $inst]
  for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $net
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || ![is_buffer $inst]} {
      return $net
    }
    set net [input_net $inst]
  }
  return ""
}

proc pin_center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc root_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName] [pin_center $bterm]]
    }
  }
  set driver [net_driver $net]
  set pin "[plain_name [$driver getInst]]/[[$driver getMTerm] getName]"
  set type [expr {[[[$driver getInst] getMaster] isBlock] ? "block" : "pin"}]
  list $type $pin [pin_center $driver]
}

proc drives_register {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [string match ICG* [$master getName]]} {
    return 1
  }
  return 0
}

proc module_of {inst} {
  if {[regexp {^(.*)\.[^.]*$} [plain_name $inst] -> module]} {
    return $module
  }
  return ""
}

# loads of a tree through every buffer and inverter below its root: how many reach a register or
# clock gate directly or through the one gate of an enable or select, whether an output port is among
# them, and the longest manhattan distance from the root's pin to a load
proc tree_loads {root} {
  lassign [root_driver $root] type name origin
  lassign $origin x0 y0
  set registers 0
  set output_port 0
  set block_pin [expr {$type eq "block"}]
  set modules {}
  set span 0
  set loads 0
  set seen {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set output_port 1
        lassign [pin_center $bterm] x y
        set span [expr {max($span, abs($x - $x0) + abs($y - $y0))}]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![[$load getMaster] isBlock] && [is_buffer $load]} {
        if {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend nets {*}[output_nets $load]
        }
        continue
      }
      incr loads
      lassign [pin_center $iterm] x y
      set span [expr {max($span, abs($x - $x0) + abs($y - $y0))}]
      if {[drives_register $load]} {
        incr registers
        dict incr modules [module_of $load]
        continue
      }
      if {[[$load getMaster] isBlock]} {
        set block_pin 1
        continue
      }
      foreach output [output_nets $load] {
        set reached 0
        foreach next [$output getITerms] {
          if {[$next isInputSignal] && [drives_register [$next getInst]]} {
            set reached 1
            dict incr modules [module_of [$next getInst]]
            break
          }
        }
        if {$reached} {
          incr registers
          break
        }
      }
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  # a gate that synthesis left without a name is known by the module that most of its loads sit in
  if {[string match _* $name]} {
    set best ""
    set most 0
    dict for {module count} $modules {
      if {$count > $most && $module ne ""} {
        set best $module
        set most $count
      }
    }
    if {$best ne ""} {
      set name "$name (loads in $best)"
    }
  }
  list $type $name $loads $registers [expr {$output_port ? "port" : ($block_pin ? "block" : "")}] [expr {double($span) / $dbu}]
}

# a tree that fits two kinds takes the first of them in this order
proc repair_kind {tree case_pins longest} {
  lassign $tree type name loads registers boundary span
  foreach pattern $case_pins {
    if {[string match $pattern $name]} {
      return test
    }
  }
  if {$type eq "port" || $boundary eq "port"} {
    return port
  }
  if {$boundary eq "block"} {
    return boundary
  }
  if {$loads >= $::fanout_limit} {
    return fanout
  }
  if {$span > $longest} {
    return long
  }
  return other
}

# the pins that the flow holds under case analysis, from the level's settings
proc case_pins {level} {
  set path flow/$level/settings.tcl
  if {![file isfile $path]} {
    fail "$path: no such file"
    return {}
  }
  set settings [interp create]
  $settings eval [list source $path]
  set pins [$settings eval {set case_pins}]
  interp delete $settings
  return $pins
}

# longest wire that a buffer drives within the cells' slew limit, from the signal wire's resistance and
# capacitance in the platform's settings; the buffers' timing views are read for it alone
proc longest_wire {} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach vt {R L SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  }
  source $platform/setRC.tcl
  expr {[rsz::find_max_wire_length] * 1e6}
}

proc count_level {role slice_master} {
  set files [dict get $::inputs $role]
  set counts {}
  foreach {key label} [concat $::rows $::hold_kinds $::repair_kinds] {
    dict set counts $key 0
  }
  dict set counts name $role
  dict set counts endpoints {}
  dict set counts roots {}
  dict set counts longest 0
  dict set counts spare_list [dict get $files spares]
  dict set counts islands 0

  set synthesized [netlist_names [dict get $files netlist]]
  set spares [read_spares [dict get $files spares]]
  set placed {}
  if {[load_layout [dict get $files placed]]} {
    foreach inst [[ord::get_db_block] getInsts] {
      dict set placed [plain_name $inst] 1
    }
    ord::clear
  }
  if {![load_layout [dict get $files layout]]} {
    return $counts
  }
  set block [ord::get_db_block]
  set name [$block getName]
  dict set counts name $name
  if {$slice_master eq ""} {
    set slice_master $name
  }

  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] 1
    }
  }
  set cone [scan_enable_cone $block]

  set classes {}
  set unclassified 0
  set matched {}
  set spares_placed {}
  foreach inst [$block getInsts] {
    set class [classify $inst $synthesized $placed $clock_nets $cone $slice_master $spares]
    dict set classes [$inst getName] $class
    if {$class eq ""} {
      puts "unclassified $name: [plain_name $inst] ([[$inst getMaster] getName])"
      incr unclassified
      continue
    }
    dict incr counts $class
    if {$class in {spare spare_tie}} {
      dict set spares_placed [plain_name $inst] [[$inst getMaster] getName]
    } elseif {[dict exists $synthesized [plain_name $inst]]} {
      dict set matched [plain_name $inst] 1
    }
    if {$class eq "synthesized" && [regexp {^SDF} [[$inst getMaster] getName]]} {
      dict incr counts scan_flops
    }
  }
  if {$unclassified > 0} {
    fail "$name: placed instances in no class: $unclassified"
  }
  if {[dict get $counts synthesized] == 0} {
    fail "$name: no placed instance is named as in [dict get $files netlist]"
  }

  # every listed spare placed, as the master that the list gives
  set missing {}
  set islands {}
  dict for {spare entry} $spares {
    dict set islands [dict get $entry island] 1
    if {![dict exists $spares_placed $spare]} {
      lappend missing $spare
    } elseif {[dict get $spares_placed $spare] ne [dict get $entry master]} {
      fail "$name: spare $spare is a [dict get $spares_placed $spare], the list gives [dict get $entry master]"
    }
  }
  if {[llength $missing] > 0} {
    fail "$name: [llength $missing] listed spare cells are not placed, for example [lindex $missing 0]"
  }
  dict set counts islands [dict size $islands]
  dict set counts gone [expr {[dict size $synthesized] - [dict size $matched]}]
  dict set counts netlist [dict size $synthesized]

  # synthesis maps flops to their QN form and inverts behind them
  foreach inst [$block getInsts] {
    if {[dict get $classes [$inst getName]] ne "synthesized" || ![string match INV* [[$inst getMaster] getName]]} {
      continue
    }
    set net [input_net $inst]
    set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN" && [[[$driver getInst] getMaster] isSequential]} {
      dict incr counts flop_inverters
    }
  }

  # hold buffers by the path that each repairs, and the endpoints that take the most of them
  set served {}
  set kinds {}
  foreach inst [$block getInsts] {
    if {[dict get $classes [$inst getName]] ne "hold"} {
      continue
    }
    set start [chain_start $inst $classes $slice_master]
    set ends [chain_ends $inst $classes]
    if {$start eq "none" || [llength $ends] == 0} {
      fail "$name: hold buffer [plain_name $inst] is not on a driven path to a pin or port"
      continue
    }
    set kind [hold_kind $start $ends $slice_master]
    dict incr counts hold_$kind
    foreach end $ends {
      set pin [lindex $end 1]
      dict incr served $pin
      dict set kinds $pin $kind
    }
  }
  set ranked {}
  dict for {pin count} $served {
    lappend ranked [list $pin $count [dict get $kinds $pin]]
  }
  dict set counts endpoints [lrange [lsort -integer -decreasing -index 1 $ranked] 0 9]

  # placement's repair cells by the tree that each belongs to
  set longest [longest_wire]
  dict set counts longest $longest
  set case_pins [case_pins $name]
  set trees {}
  foreach inst [$block getInsts] {
    if {[dict get $classes [$inst getName]] ne "placement_repair"} {
      continue
    }
    set root [tree_root $inst]
    if {$root eq ""} {
      fail "$name: placement repair cell [plain_name $inst] has no driven root behind its buffers"
      continue
    }
    dict lappend trees [$root getName] $inst
  }
  set roots {}
  set classified 0
  dict for {net members} $trees {
    set tree [tree_loads [$block findNet $net]]
    set kind [repair_kind $tree $case_pins $longest]
    dict incr counts repair_$kind [llength $members]
    incr classified [llength $members]
    lassign $tree type driver loads registers boundary span
    set cell port
    if {$type ne "port"} {
      set cell [[[[net_driver [$block findNet $net]] getInst] getMaster] getName]
    }
    lappend roots [list [string map {\\ {}} $net] $kind [llength $members] $loads $registers [format %.1f $span] [string map {\\ {}} $driver] $cell]
  }
  if {$classified != [dict get $counts placement_repair]} {
    fail "$name: [expr {[dict get $counts placement_repair] - $classified}] placement repair cells in no kind"
  }
  dict set counts roots [lsort -integer -decreasing -index 2 $roots]

  foreach key $::standard_rows {
    dict incr counts standard [dict get $counts $key]
  }
  ord::clear
  return $counts
}

set started [clock milliseconds]
set slice [count_level slice ""]
set top [count_level top [dict get $slice name]]
set copies [dict get $top block]
if {$copies == 0} {
  fail "[dict get $top name] holds no copy of [dict get $slice name]"
}
set unit {}
foreach {key label} [concat $rows $hold_kinds $repair_kinds] {
  dict set unit $key [expr {[dict get $top $key] + $copies * [dict get $slice $key]}]
}

# report
file mkdir $out_dir
set report [open $out_dir/cell_classes.rpt w]
puts $report "generated by scripts/cell_classes.tcl"
proc emit {channel text} {
  puts $text
  puts $channel $text
}
set columns [list [dict get $slice name] [dict get $top name] "unit (top + $copies x slice)"]
set format "%-52s %12s %12s %24s"
emit $report [format $format class {*}$columns]
foreach {key label} $rows {
  set indent [expr {$key in $sub_rows ? "  " : ""}]
  emit $report [format $format $indent$label [dict get $slice $key] [dict get $top $key] [dict get $unit $key]]
}
emit $report ""
emit $report [format $format "hold buffers by path" {*}$columns]
foreach {key label} $hold_kinds {
  emit $report [format $format $label [dict get $slice $key] [dict get $top $key] [dict get $unit $key]]
}
emit $report ""
emit $report [format $format "placement repair by net" {*}$columns]
foreach {key label} $repair_kinds {
  emit $report [format $format $label [dict get $slice $key] [dict get $top $key] [dict get $unit $key]]
}
emit $report ""
foreach level [list $slice $top] {
  emit $report "[dict get $level name]: [dict get $level netlist] cells synthesized, [dict get $level gone] of them no longer placed"
  emit $report "[dict get $level name]: [dict get $level spare] spare cells and [dict get $level spare_tie] tie cells in\
    [dict get $level islands] islands, as listed in [dict get $level spare_list]"
}
emit $report ""
foreach level [list $slice $top] {
  emit $report [format "%s: root nets with the most placement repair cells (fan-out at %d loads, long wire over %.1f um)" \
    [dict get $level name] $fanout_limit [dict get $level longest]]
  emit $report [format "  %6s  %-10s %6s %10s %9s  %s" cells kind loads registers "span um" root]
  foreach entry [lrange [dict get $level roots] 0 9] {
    lassign $entry net kind cells loads registers span driver
    emit $report [format "  %6d  %-10s %6d %10d %9s  %s" $cells $kind $loads $registers $span $driver]
  }
}
emit $report ""
emit $report "[dict get $top name]: endpoints behind the most hold buffers"
foreach entry [dict get $top endpoints] {
  lassign $entry pin count kind
  emit $report [format "  %4d  %-12s %s" $count $kind $pin]
}
close $report

# every root net, for a closer look
set listing [open $out_dir/repair_roots.rpt w]
puts $listing "generated by scripts/cell_classes.tcl"
foreach level [list $slice $top] {
  foreach entry [dict get $level roots] {
    puts $listing "[dict get $level name] $entry"
  }
}
close $listing

proc table_row {channel cells} {
  set first 1
  foreach cell $cells {
    puts $channel [expr {$first ? "   * - $cell" : "     - $cell"}]
    set first 0
  }
}
# the table for the document is written from a clean count alone
file delete $out_dir/cell_classes.rst
if {[llength $failures] > 0} {
  puts "cell classes: [llength $failures] failed"
  exit 1
}
set table [open $out_dir/cell_classes.rst w]
puts $table ".. generated by scripts/cell_classes.tcl from the final layouts, synthesized netlists and spare cell lists"
puts $table ""
puts $table ".. list-table:: Placed cells by class"
puts $table "   :header-rows: 1"
puts $table "   :widths: 50 15 15 20"
puts $table ""
table_row $table [concat class $columns]
foreach {key label} $rows {
  table_row $table [list $label [dict get $slice $key] [dict get $top $key] [dict get $unit $key]]
}
puts $table ""
puts $table ".. list-table:: Hold buffers by the path that they repair"
puts $table "   :header-rows: 1"
puts $table "   :widths: 50 15 15 20"
puts $table ""
table_row $table [concat path $columns]
foreach {key label} $hold_kinds {
  table_row $table [list $label [dict get $slice $key] [dict get $top $key] [dict get $unit $key]]
}
puts $table ""
puts $table ".. list-table:: Slew, capacitance and fanout repair at placement by the net that it repairs"
puts $table "   :header-rows: 1"
puts $table "   :widths: 50 15 15 20"
puts $table ""
table_row $table [concat net $columns]
foreach {key label} $repair_kinds {
  table_row $table [list $label [dict get $slice $key] [dict get $top $key] [dict get $unit $key]]
}
foreach level [list $slice $top] {
  puts $table ""
  puts $table ".. list-table:: Root nets of [dict get $level name] with the most placement repair cells"
  puts $table "   :header-rows: 1"
  puts $table "   :widths: 40 12 12 12 12 12"
  puts $table ""
  table_row $table {root kind cells loads {register pins} {span (um)}}
  foreach entry [lrange [dict get $level roots] 0 9] {
    lassign $entry net kind cells loads registers span driver
    set root "``$driver``"
    regexp {^(\S+) \(loads in (.+)\)$} $driver -> pin module
    if {[info exists module]} {
      set root "``$pin`` (loads in ``$module``)"
      unset module
    }
    table_row $table [list $root [dict get {test test port port boundary {slice pins} fanout fan-out long {long wire} other other} $kind] $cells $loads $registers $span]
  }
}
close $table

puts [format "cell classes: passed in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
