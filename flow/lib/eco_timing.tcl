source $::env(FLOW_LIB)/load.tcl

# one corner a session, as sign-off times them
set corner $::env(CORNER)
load_stage final [list $corner] 1
extract_routed $results/final_$corner.raw.spef

# worst slack of each mode, and the worst paths through the ECO's nets
set nets [split [string trim [read [open $results/eco_nets.txt]]] "\n"]
set pins {}
foreach name $nets {
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[$iterm isInputSignal] && ![string match *_tie* [[$iterm getInst] getName]]} {
      lappend pins [get_pins -quiet [$iterm getName]]
    }
  }
}
set file $reports/eco_timing_$corner.rpt
set channel [open $file w]
foreach mode {func shift} {
  puts $channel [format "%-6s %-5s setup %7.3f hold %7.3f" $mode $corner \
    [worst_slack -max -scene ${mode}_$corner] [worst_slack -min -scene ${mode}_$corner]]
}
close $channel
foreach mode {func shift} {
  set_scene ${mode}_$corner
  foreach delay {max min} {
    report_checks -path_delay $delay -through [concat {*}$pins] -group_path_count 3 -fields {slew cap} -digits 3 >> $file
  }
}
puts "eco timing: [exec head -2 $file]"
