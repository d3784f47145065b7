source $::env(FLOW_LIB)/load.tcl

# one corner a session, so that no clock latency mixes corners
set corner $::env(CORNER)
set ::clock_tree_built 1
read_views [list $corner]
read_db $results/final.odb
read_constraints
read_spef $results/final.spef

set file $reports/worst_path_$corner.rpt
set out [open $file w]

# worst setup path of the function mode, with the clock latency at both ends
set_mode func
set_scene func_$corner
# PATH_FROM and PATH_TO name a path to report in place of the corner's own worst
set worst ""
set paths [expr {[info exists ::env(PATH_TO)] ? [find_timing_paths -path_delay max -from $::env(PATH_FROM) -to $::env(PATH_TO)] \
  : [find_timing_paths -path_delay max -group_path_count 1]}]
foreach path $paths {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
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
puts [exec cat $file]
