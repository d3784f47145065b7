source $::env(FLOW_LIB)/load.tcl
hook checks

# the constraints must match what they name; the strict run stops at the first that matches nothing
load_stage gplace
set block [ord::get_db_block]
set faults 0

# every endpoint timed and every register clocked. The tool also lists endpoints whose only path is a
# crossing bound by set_max_delay with its hold cut, and forwarded clocks, which are generated clocks on
# their output ports; neither is unconstrained for setup, so a listed endpoint fails only without a max path.
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend forwarded [get_full_name $source]
  }
}
check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -loops > $reports/check_setup.rpt
set file [open $reports/check_setup.rpt]
set listing ""
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match {*STA-9764*} $line]} {
    continue
  }
  if {[string match {*There are * unconstrained endpoints.} $line]} {
    set listing endpoints
    continue
  }
  if {$listing eq "endpoints" && [string match {  *} $line]} {
    set endpoint [string trim $line]
    if {[lsearch -exact $forwarded $endpoint] >= 0} {
      continue
    }
    set pins [get_pins -quiet $endpoint]
    if {$pins eq ""} {
      set pins [get_ports -quiet $endpoint]
    }
    if {$pins ne "" && [llength [find_timing_paths -path_delay max -to $pins]] > 0} {
      continue
    }
  } else {
    set listing ""
  }
  puts "check: $line"
  incr faults
}
close $file

# macros fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "check: macro [$inst getName] is not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro [$inst getName] lies outside the core"
    incr faults
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "check: macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
      incr faults
    }
  }
}
puts "check: [llength $macros] macros"

# every supply pin on a supply net
set power [concat $power_nets $pad_power_nets]
set ground [concat $ground_nets $pad_ground_nets]
set pins 0
foreach inst [$block getInsts] {
  set pad [$inst isPad]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$type eq "POWER"} {
      set allowed [expr {$pad ? $power : $power_nets}]
    } else {
      set allowed [expr {$pad ? $ground : $ground_nets}]
    }
    if {[lsearch -exact $allowed $name] < 0} {
      if {$faults < 50} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on $name"
      }
      incr faults
    }
  }
}
puts "check: $pins supply pins"

# and the grid joins them
foreach net [concat $power_nets $ground_nets] {
  check_power_grid -floorplanning -net $net -error_file $reports/grid_$net.rpt
}

if {$faults} {
  error "check: $faults faults"
}
puts "check: passed"
