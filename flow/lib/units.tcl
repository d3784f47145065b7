# cells of a flat netlist by unit, against the plan at eight windows

set plan {
  esc_rx_port     {u_rx0 u_rx1}      1900
  esc_tx_port     {u_tx0 u_tx1}      1400
  esc_parser      {u_parser}         2000
  esc_window_bank {u_windows}        11000
  esc_xbar        {u_xbar}           7700
  esc_bank        {u_bank?}          900
  esc_rewrite     {u_rewrite}        4500
  esc_return      {u_return}         1800
  esc_spi         {u_spi}            900
  esc_regs        {u_regs}           2200
  glue            {}                 1300
}

set netlist [lindex $argv 0]
set file [open $netlist]
set text [read $file]
close $file

foreach {module instances planned} $plan {
  set count($module) 0
  set flops($module) 0
}
set pads 0
set macros 0
set total 0

foreach {line cell name} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(} $text] {
  if {[string match sg13g2_IOPad* $cell]} {
    incr pads
    continue
  }
  if {[string match RM_IHPSG13_* $cell]} {
    incr macros
    continue
  }
  set name [string trimleft $name \\]
  set unit glue
  if {[regexp {^u_core\.(u_\w+)\.} $name -> instance]} {
    foreach {module instances planned} $plan {
      foreach pattern $instances {
        if {[string match $pattern $instance]} {
          set unit $module
        }
      }
    }
  }
  incr count($unit)
  if {[string match sg13g2_*df* $cell]} {
    incr flops($unit)
  }
  incr total
}

puts [format "%-16s %8s %8s %8s %7s" unit cells flops plan ratio]
set planned_total 0
foreach {module instances planned} $plan {
  puts [format "%-16s %8d %8d %8d %7.2f" $module $count($module) $flops($module) $planned [expr {double($count($module)) / $planned}]]
  incr planned_total $planned
}
puts [format "%-16s %8d %8s %8d %7.2f" total $total "" $planned_total [expr {double($total) / $planned_total}]]
puts "pads $pads, macros $macros (not counted)"
