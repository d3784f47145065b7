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

set file $reports/tree_margins_$corner.rpt
set out [open $file w]
puts $out [format "%-34s %-6s %10s  %s" item corner value where]

# clock gate enables against the gate's own clock pin
set worst ""
if {[llength [get_cells -hierarchical -filter "ref_name==sg13g2_slgcp_1" *]] == 0} {
  error "tree margins: no clock gates found"
}
foreach gate [get_cells -hierarchical -filter "ref_name==sg13g2_slgcp_1" *] {
  set pin [get_pins [get_full_name $gate]/GATE]
  set slack [get_property $pin slack_max]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name $pin]]
  }
}
puts $out [format "%-34s %-6s %10.3f  %s" "gate enable setup, ns" $corner {*}$worst]

# bank data, mask and address pins, which ask for about 1 ns of hold at the slow corner
set worst ""
set under 0
set pins [get_pins -quiet {*.u_macro/A_DIN* *.u_macro/A_BM* *.u_macro/A_ADDR*}]
if {[llength $pins] != 8 * (64 + 64 + 10)} {
  error "tree margins: [llength $pins] bank data, mask and address pins found, not [expr {8 * 138}]"
}
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if {$slack < 0.15} {
    incr under
  }
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name $pin]]
  }
}
puts $out [format "%-34s %-6s %10.3f  %s" "bank pin hold, ns" $corner {*}$worst]
puts $out [format "%-34s %-6s %10d  of %d" "bank pins under 0.15 ns of hold" $corner $under [llength $pins]]
close $out
puts [exec cat $file]
