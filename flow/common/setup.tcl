set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set out $::env(OUT)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set block_lefs [expr {[info exists ::env(BLOCK_LEF)] ? $::env(BLOCK_LEF) : ""}]
set block_libs [expr {[info exists ::env(BLOCK_LIB)] ? $::env(BLOCK_LIB) : ""}]

source [file join [file dirname [info script]] .. $level settings.tcl]
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# physical views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
foreach master $sram_masters {
  lappend macro_lefs $platform/lef/$master.lef
}

# timing views of the corner, or of each corner in CORNERS for the repairs after the tree, which then
# time every mode at every corner as scenes; a block's view of another corner lies beside its slow one
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set liberty_files {}
foreach view_corner $corners {
  set tag [dict get {slow SS fast FF typical TT} $view_corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_@_211120.lib.gz INVBUF_@_220122.lib.gz OA_@_211120.lib.gz SIMPLE_@_211120.lib.gz SEQ_@_220123.lib} {
      set name [string map [list @ ${vt}_${tag}_nldm] $group]
      dict lappend liberty_files $view_corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach master $sram_masters {
    dict lappend liberty_files $view_corner $platform/lib/NLDM/$master.lib
  }
  foreach lib $block_libs {
    dict lappend liberty_files $view_corner [string map [list _slow.lib _$view_corner.lib] $lib]
  }
}
set read_files {}
foreach file [concat {*}[dict values $liberty_files]] {
  if {![dict exists $read_files $file]} {
    read_liberty $file
    dict set read_files $file 1
  }
}

# cells kept out of the netlist
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* *ASRH*}

# the hold delay cells are the only weak cells that the repairs may use: one gives a port path the 15 to
# 35 ps at the fast corner that took three to five BUFx2
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

proc load_stage {stage} {
  read_db $::out/$stage.odb
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
}

proc save_stage {stage} {
  write_db $::out/$stage.odb
  write_def $::out/$stage.def
}

# setup repair takes out buffers that stand alone on a port's net, the core reset's among them, so every
# input that drives anything but one buffer gets one again after each repair
proc buffer_bare_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [$first getName]]} {
      continue
    }
    set_dont_touch [insert_buffer -buffer_cell $::port_buffer -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
    puts "buffer_bare_inputs: [$bterm getName]"
  }
}
