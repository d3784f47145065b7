# Endpoint survey of a routed design under the current constraints, one corner a session: the worst path
# of every endpoint of the function mode, sorted into path classes, with a slack histogram. At the slow
# corner it reads setup, at the fast corner hold. SPEF names another extraction of the same layout (sign-off's
# own, say); without it the flow's extraction of final.odb is read.
source $::env(FLOW_LIB)/load.tcl

set corner $::env(CORNER)
set ::clock_tree_built 1
read_views [list $corner]
read_db $results/final.odb
read_constraints
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    error "period survey: cannot read $::env(SPEF)"
  }
  set spef $::env(SPEF)
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $spef
  }
} else {
  read_corner_spefs $results/final.spef
  set spef $results/final_$corner.spef
}
set_mode func
set_scene func_$corner

set role [dict get {slow setup fast hold typ setup} $corner]
set delay [dict get {setup max hold min} $role]

# path class of a path end, by its start and end points
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [expr {[get_ports -quiet $start_name] ne ""}]
  set end_port [expr {[get_ports -quiet $end_name] ne ""}]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
  set start_macro [expr {!$start_port && [[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]}]
  set end_macro [expr {!$end_port && [[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock]}]
  if {$start_port && [string match */SCD $end_name]} {
    return "scan-in bound"
  }
  if {$start_port || $end_port} {
    return "port"
  }
  if {$start_macro} {
    return "macro read"
  }
  if {$end_macro} {
    return "macro request"
  }
  if {[$path check_role] in {recovery removal}} {
    return "reset"
  }
  if {$start_clock ne $end_clock} {
    return "crossing"
  }
  if {$start_clock ne "clk_core"} {
    return "port clock ($start_clock)"
  }
  foreach {pattern class} {
    u_core.u_xbar.* "crossbar"
    u_core.u_parser.* "parser"
    u_core.u_windows.* "window compare"
    u_core.u_regs.win_* "window compare"
    u_core.u_regs.* "registers"
    u_core.u_rewrite.* "rewrite"
    u_core.u_bank* "bank"
    u_core.u_spi.* "spi"
    u_core.u_ingress.* "ingress"
    u_core.u_return.* "return"
    u_core.u_rx* "port logic"
    u_core.u_tx* "port logic"
  } {
    if {[string match $pattern $end_name]} {
      return $class
    }
  }
  return "other core"
}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

set paths [find_timing_paths -path_delay $delay -endpoint_path_count 1 -group_path_count 1000000 \
             -unique_paths_to_endpoint -scenes func_$corner]
if {[llength $paths] == 0} {
  error "period survey: no $role path in func_$corner"
}

set report $reports/period_survey_$corner.rpt
file delete $report
set out [open $report.tmp w]
puts $out "endpoint survey, function mode, $corner corner, $role, SPEF $spef"
puts $out "clk_core period [ns [[sta::find_clock clk_core] period]] ns, endpoints [llength $paths]"

# classes
array set count {}
array set worst {}
array set near {}
array set failing {}
array set example {}
set histogram {}
foreach path $paths {
  set slack [$path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e-6} {
    continue
  }
  set class [path_class $path]
  incr count($class)
  if {![info exists worst($class)] || $slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  if {$slack < 0} {
    incr failing($class)
  } elseif {$slack < 0.5e-9} {
    incr near($class)
  }
  set bin [expr {int(floor($slack * 1e9 / 0.25))}]
  dict incr histogram $bin
}

puts $out "\nclass                    endpoints  failing  within 0.5 ns  worst slack  worst path"
foreach class [lsort [array names count]] {
  puts $out [format "%-24s %9d %8d %14d %12s  %s" $class $count($class) \
    [expr {[info exists failing($class)] ? $failing($class) : 0}] \
    [expr {[info exists near($class)] ? $near($class) : 0}] [ns $worst($class)] $example($class)]
}

puts $out "\nslack histogram, 0.25 ns bins, up to 3 ns"
set above 0
foreach bin [lsort -integer [dict keys $histogram]] {
  set low [expr {$bin * 0.25}]
  if {$low >= 3.0} {
    incr above [dict get $histogram $bin]
    continue
  }
  puts $out [format "  %6.2f to %6.2f ns  %6d" $low [expr {$low + 0.25}] [dict get $histogram $bin]]
}
puts $out [format "  3.00 ns and above     %6d" $above]
close $out
file rename -force $report.tmp $report
puts [exec cat $report]
