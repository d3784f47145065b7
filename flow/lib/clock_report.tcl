source $::env(FLOW_LIB)/load.tcl

# one corner a session, so that no clock latency mixes corners
set corner $::env(CORNER)
set ::clock_tree_built 1
read_views [list $corner]
read_db $results/final.odb
read_constraints
read_corner_spefs $results/final.spef
set_mode func
set_scene func_$corner

# min is the early arrival and max the late one, under the constraints' derates

set data_inputs {}
foreach port [all_inputs] {
  if {![get_property $port is_clock] && [get_full_name $port] ni {rst_n scan_en test_mode}} {
    lappend data_inputs $port
  }
}
# registers on port paths, as the paths' far ends
set port_sinks {}
foreach path [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_sinks [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {![get_property $start is_port]} {
    lappend port_sinks [get_full_name [get_cells -of_objects $start]]
  }
}
set port_sinks [lsort -unique $port_sinks]

proc spread {values} {
  if {[llength $values] == 0} {
    error "clock report: a clock without sinks"
  }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# register and macro clock pins; clock gates are part of the tree, and the spare flops' clocks are tied
set sinks {}
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
  if {[string match spare_* [get_full_name $pin]]} continue
  if {![string match sg13g2_*gcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}

set lines {}
lappend lines [format "%-12s %-6s %7s %9s %9s %8s %7s %9s %9s" \
  clock corner sinks min_ns max_ns skew_ns ports port_min port_max]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set early {}
  set late {}
  set port_early {}
  set port_late {}
  foreach pin $sinks {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $name] < 0} {
      continue
    }
    set minimum [get_property $pin arrival_min_rise]
    set maximum [get_property $pin arrival_max_rise]
    if {$minimum eq "" || $maximum eq ""} {
      error "clock report: [get_full_name $pin] has no arrival"
    }
    lappend early $minimum
    lappend late $maximum
    if {[get_full_name [get_cells -of_objects $pin]] in $port_sinks} {
      lappend port_early $minimum
      lappend port_late $maximum
    }
  }
  # a forwarded clock ends on its output pin
  if {[llength $early] == 0} {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        lappend early [get_property $source arrival_min_rise]
        lappend late [get_property $source arrival_max_rise]
      }
    }
  }
  lassign [spread $early] minimum -
  lassign [spread $late] - maximum
  set port_columns [list - - -]
  if {[llength $port_early] > 0} {
    lassign [spread $port_early] port_minimum -
    lassign [spread $port_late] - port_maximum
    set port_columns [list [llength $port_early] [format %.3f $port_minimum] [format %.3f $port_maximum]]
  }
  lappend lines [format "%-12s %-6s %7d %9.3f %9.3f %8.3f %7s %9s %9s" $name $corner [llength $early] \
    $minimum $maximum [expr {$maximum - $minimum}] {*}$port_columns]
}

set file $reports/clock_insertion_$corner.rpt
set channel [open $file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
