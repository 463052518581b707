package require csv

set top_dir [expr {[info exists ::env(TOP_IR)] ? $::env(TOP_IR) : "build/signoff/aou/ir"}]
set slice_dir [expr {[info exists ::env(SLICE_IR)] ? $::env(SLICE_IR) : "build/signoff/aou_slice/ir"}]
set feed_dir [expr {[info exists ::env(FEED_IR)] ? $::env(FEED_IR) : "build/ir_feeds"}]
set sources_dir [expr {[info exists ::env(SOURCES_DIR)] ? $::env(SOURCES_DIR) : "signoff"}]
set total_limit 3.0
set nets {VDD VSS}
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# shares of the drop, from each level's limits
proc share_limit {level} {
  set text [read_file signoff/$level.limits.toml]
  if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)\s*$} $text -> value]} {
    error "signoff/$level.limits.toml gives no ir_drop_pct"
  }
  return $value
}
set slice_limit [share_limit aou_slice]
set top_limit [share_limit aou]

# slice copies, by instance name
source flow/aou/settings.tcl
set copies {}
foreach {name side row orientation} $slice_places {
  lappend copies $name
}

# the slice's drop run for each set of feed points, with the copies that set feeds. The upright copy's set
# is the slice's sign-off run; each other set has a run of sign-off's drop check of its own.
proc feed_runs {copies} {
  set runs [dict create]
  foreach path [lsort [glob -nocomplain $::sources_dir/aou_slice.sources*.toml]] {
    if {![regexp -line {^# the top's M6 to M7 vias over (.+), in the slice's own coordinates$} [read_file $path] -> fed]} {
      error "$path: no line that names the copies it feeds"
    }
    if {[file tail $path] eq "aou_slice.sources.toml"} {
      set dir $::slice_dir
      set label "slice cells"
    } else {
      regexp {^aou_slice\.sources\.(.+)\.toml$} [file tail $path] -> name
      set dir $::feed_dir/$name/ir
      set label "slice cells as $name"
    }
    foreach copy [split [string map {", " ,} $fed] ,] {
      if {$copy ni $copies} {
        error "$path: $copy is no slice copy"
      }
      if {[dict exists $runs $copy]} {
        error "$path: $copy is fed by two tables"
      }
      dict set runs $copy [list $dir $label]
    }
  }
  foreach copy $copies {
    if {![dict exists $runs $copy]} {
      error "no table in $::sources_dir gives the feed points over $copy"
    }
  }
  return $runs
}

# the drop against the power net's supply, which each run's report of that net gives
proc supply {dir net} {
  set path $dir/$net.log
  if {![file isfile $path]} {
    error "$path: no such file"
  }
  if {![regexp -line {^Supply voltage\s*:\s*(\S+)\s*V\s*$} [read_file $path] -> volts] || ![string is double -strict $volts]} {
    error "$path: no supply voltage"
  }
  return $volts
}

# worst drop of the level's own instances, and the drop at each copy's supply pins
proc drops {dir net supply copies} {
  set path $dir/$net.voltage.csv
  if {![file isfile $path]} {
    error "$path: no such file"
  }
  set lines [split [string trimright [read_file $path] \n] \n]
  set header [::csv::split [lindex $lines 0]]
  set columns [dict create]
  foreach wanted {Instance {X location} {Y location} Voltage} {
    set index [lsearch -exact $header $wanted]
    if {$index < 0} {
      error "$path: no column $wanted in [lindex $lines 0]"
    }
    dict set columns $wanted $index
  }
  set worst {-1.0 {} 0 0}
  set at_copies [dict create]
  set rows 0
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [::csv::split $line]
    if {[llength $fields] != [llength $header]} {
      error "$path: line $number has [llength $fields] fields: $line"
    }
    set instance [lindex $fields [dict get $columns Instance]]
    set x [lindex $fields [dict get $columns {X location}]]
    set y [lindex $fields [dict get $columns {Y location}]]
    set volts [lindex $fields [dict get $columns Voltage]]
    if {![string is double -strict $volts] || ![string is double -strict $x] || ![string is double -strict $y]} {
      error "$path: line $number is not read: $line"
    }
    incr rows
    set drop [expr {$supply > 0 ? $supply - $volts : $volts}]
    if {$instance in $copies} {
      if {![dict exists $at_copies $instance] || $drop > [dict get $at_copies $instance]} {
        dict set at_copies $instance $drop
      }
    } elseif {$drop > [lindex $worst 0]} {
      set worst [list $drop $instance $x $y]
    }
  }
  if {$rows == 0} {
    error "$path: no row"
  }
  dict create worst $worst copies $at_copies rows $rows
}

proc percent {drop} {
  expr {100.0 * $drop / $::vdd}
}

proc judge {net what drop limit {place ""}} {
  set text [format "%-4s %-26s %7.3f mV %6.3f%%  limit %.1f%%  %s" $net $what [expr {1000 * $drop}] [percent $drop] $limit $place]
  if {[percent $drop] > $limit} {
    fail [string trimright $text]
  } else {
    puts "ok   [string trimright $text]"
  }
}

if {[catch {
  set vdd [supply $slice_dir VDD]
  set top_vdd [supply $top_dir VDD]
  if {$vdd <= 0 || $vdd != $top_vdd} {
    error "supplies differ or are not positive: slice $vdd V, top $top_vdd V"
  }
  puts [format "supply %.3f V" $vdd]

  set runs [feed_runs $copies]

  foreach net $nets {
    set top_supply [supply $top_dir $net]
    set top [drops $top_dir $net $top_supply $copies]

    # the slice's own drop, once for each set of feed points
    set slice_drops [dict create]
    set judged {}
    foreach copy $copies {
      lassign [dict get $runs $copy] dir label
      if {$dir ni $judged} {
        set slice [drops $dir $net [supply $dir $net] {}]
        puts "$net: [dict get $slice rows] rows in $dir"
        lassign [dict get $slice worst] slice_drop instance x y
        judge $net $label $slice_drop $slice_limit "worst at $instance ($x, $y)"
        dict set slice_drops $dir $slice_drop
        lappend judged $dir
      }
    }
    puts "$net: [dict get $top rows] top rows"
    lassign [dict get $top worst] top_drop instance x y
    judge $net "top cells" $top_drop $top_limit "worst at $instance ($x, $y)"

    # both levels added at each copy, with the slice's drop under that copy's feed points
    set worst_copy {}
    set worst_total 0.0
    foreach copy $copies {
      if {![dict exists $top copies $copy]} {
        fail "$net: no row of $copy in $top_dir/$net.voltage.csv"
        continue
      }
      set copy_drop [dict get $top copies $copy]
      judge $net "top at $copy" $copy_drop $top_limit
      set total [expr {$copy_drop + [dict get $slice_drops [lindex [dict get $runs $copy] 0]]}]
      if {$worst_copy eq "" || $total > $worst_total} {
        set worst_copy $copy
        set worst_total $total
      }
    }
    if {$worst_copy ne ""} {
      judge $net "both levels" $worst_total $total_limit "slice cells in $worst_copy"
    }
  }
} message]} {
  fail $message
}

if {[llength $failures] > 0} {
  puts "ir levels: [llength $failures] failed"
  exit 1
}
puts "ir levels: passed"
