source $::env(FLOW_LIB)/load.tcl

# one corner a session, so that no clock latency mixes corners
set corner $::env(CORNER)
set ::clock_tree_built 1
read_views [list $corner]
read_db $results/final.odb
read_constraints

# SPEF names another extraction of the same layout, such as sign-off's own for the corner
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  if {![file readable $spef]} {
    error "worst path: cannot read $spef"
  }
  read_spef $spef
} else {
  read_corner_spefs $results/final.spef
  set spef $results/final_$corner.spef
}

# ports, pins or cells by name, where a name that matches nothing is an error and not a wider search
proc named {variable} {
  if {![info exists ::env($variable)]} {
    error "worst path: PATH_FROM and PATH_TO must be given together"
  }
  set name $::env($variable)
  set objects [concat [get_ports -quiet $name] [get_pins -quiet $name] [get_cells -quiet $name]]
  if {[llength $objects] == 0} {
    error "worst path: $variable '$name' names no port, pin or cell"
  }
  return $objects
}

proc ns {seconds} {
  if {![string is double -strict $seconds] || abs($seconds) > 1e-6} {
    error "worst path: '$seconds' is no time"
  }
  format %.3f [expr {$seconds * 1e9}]
}

# the report is written aside and put in place at the end, so that a failed run leaves none
set report $reports/worst_path_$corner.rpt
file delete $report
set file $report.tmp
set out [open $file w]

# worst setup path of the function mode, with the clock latency at both ends
set_mode func
set_scene func_$corner
# PATH_FROM and PATH_TO name a path to report in place of the corner's own worst
if {[info exists ::env(PATH_FROM)] || [info exists ::env(PATH_TO)]} {
  set paths [find_timing_paths -path_delay max -from [named PATH_FROM] -to [named PATH_TO] -scenes func_$corner]
} else {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -scenes func_$corner]
}
set worst ""
foreach path $paths {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
if {$worst eq ""} {
  error "worst path: no setup path in func_$corner"
}
set start [get_full_name [get_property $worst startpoint]]
set end [get_full_name [get_property $worst endpoint]]
close $out
report_checks -path_delay max -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file

# the same endpoint's hold in the shift mode, which sets the delay on a path from a scan-in pin
set_mode shift
set_scene shift_$corner
set out [open $file a]
puts $out "\nhold of the same endpoint in the shift mode"
close $out
report_checks -path_delay min -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
  -format full_clock_expanded -digits 3 >> $file

set out [open $file a]
puts $out "worst function path: $start to $end"
close $out

# The launch side of a path end gives no clock latency, so the clock path is looked up at the
# launching register's clock pin by the scene, clock and edge of the data path's tag. Exactly one
# path must match, or the run stops.
proc launch_clock_path {end} {
  set data [$end path]
  set pins [$data pins]
  set start [get_property $end startpoint]
  set at [lsearch -exact $pins $start]
  set clock_pin [lindex $pins [expr {$at + 1}]]
  if {$at < 0 || $clock_pin eq "" || [$clock_pin instance] ne [$start instance]} {
    error "worst path: no clock pin behind [get_full_name $start]"
  }
  lassign [$data tag] - scene - clock edge
  set found {}
  foreach transition {rise fall} {
    set iterator [[lindex [$clock_pin vertices] 0] path_iterator $transition max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      lassign [$path tag] - path_scene side path_clock path_edge
      if {$path_scene eq $scene && [string match {[v^]max} $side] && $path_clock eq $clock && $path_edge eq $edge
          && [string match {* (clock *} [$path tag]]} {
        lappend found $path
      }
    }
    $iterator finish
  }
  if {[llength $found] != 1} {
    error "worst path: [llength $found] late clock paths of $clock in $scene at [get_full_name $clock_pin]"
  }
  return [lindex $found 0]
}

# arrival of a clock path less the time of the edge that it carries
proc latency {path} {
  if {$path eq "NULL" || $path eq ""} {
    error "worst path: the path end has no capture clock"
  }
  lassign [$path tag] - - - name edge
  set clock [sta::find_clock $name]
  if {$clock eq "NULL" || $edge ni {^ v}} {
    error "worst path: no clock edge in tag '[$path tag]'"
  }
  expr {[$path arrival] - [$clock time [dict get {^ rise v fall} $edge]]}
}

# worst setup path from the clock pins to the data pins, its full report and a summary line
proc register_path {label clock_pins data_pins} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -from $clock_pins -to $data_pins -group_path_count 1 \
                  -scenes func_$::corner] {
    if {[$path check_role] ne "setup"} {
      continue
    }
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "worst path: no $label setup path in func_$::corner"
  }

  set start [get_property $worst startpoint]
  set levels 0
  foreach point [get_property $worst points] {
    set pin [$point pin]
    if {[get_property $pin direction] eq "output" && [$pin instance] ne [$start instance]} {
      incr levels
    }
  }
  set launch [latency [launch_clock_path $worst]]
  set capture [latency [$worst target_clk_path]]

  report_checks -path_delay max -from $start -to [get_property $worst endpoint] -scenes func_$::corner \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::file
  set out [open $::file a]
  puts $out "worst $label path: [get_full_name $start] to [get_full_name [get_property $worst endpoint]],\
    slack [ns [$worst slack]] ns, [$worst path_group_name] group, $levels logic levels,\
    clock latency [ns $launch] ns at launch and [ns $capture] ns at capture, skew (capture less launch) [ns [expr {$capture - $launch}]] ns,\
    reconvergence pessimism [ns [$worst check_crpr]] ns"
  close $out
}

# Register paths at the slow corner only, where the core's setup margin is set. The SRAMs count
# as registers in all_registers, so the flop paths are reported once more without them.
if {$corner eq "slow"} {
  set_mode func
  set_scene func_$corner
  set clock_pins [all_registers -clock_pins]
  set data_pins {}
  set async_pins {}
  foreach pin [all_registers -async_pins] {
    dict set async_pins $pin 1
  }
  foreach pin [all_registers -data_pins] {
    if {![dict exists $async_pins $pin]} {
      lappend data_pins $pin
    }
  }
  set flop_clock_pins {}
  foreach pin $clock_pins {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend flop_clock_pins $pin
    }
  }
  set flop_data_pins {}
  foreach pin $data_pins {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend flop_data_pins $pin
    }
  }

  set out [open $file a]
  puts $out "\nworst register to register setup path in the function mode, SPEF $spef"
  puts $out "register clock pins [llength $clock_pins], [expr {[llength $clock_pins] - [llength $flop_clock_pins]}] of them on macros"
  close $out
  register_path register $clock_pins $data_pins
  if {[llength $flop_clock_pins] < [llength $clock_pins]} {
    set out [open $file a]
    puts $out "\nworst flop to flop setup path in the function mode, macros left out"
    close $out
    register_path flop $flop_clock_pins $flop_data_pins
  }
}

file rename -force $file $report
puts [exec cat $report]
