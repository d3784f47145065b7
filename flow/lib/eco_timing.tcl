source $::env(FLOW_LIB)/load.tcl

# one corner a session, as sign-off times them
set corner $::env(CORNER)
load_stage final [list $corner] 1

# SPEF names another extraction of this corner, such as sign-off's own
set suffix ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $::env(SPEF)
  }
  set suffix _[file rootname [file tail $::env(SPEF)]]
} else {
  extract_routed $results/final_$corner.raw.spef
}

# worst slack of each mode, and the worst path through each input pin of the touched nets
set nets {}
if {[file exists $results/eco_nets.txt]} {
  set nets [split [string trim [read [open $results/eco_nets.txt]]] "\n"]
}
set pins {}
foreach name $nets {
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_*_lo_* $name] && ![string match spare_*_hi_* $name]} {
      lappend pins [$iterm getName]
    }
  }
}
set file $reports/eco_timing_$corner$suffix.rpt
set channel [open $file w]
foreach mode {func shift} {
  puts $channel [format "%-6s %-5s setup %7.3f hold %7.3f" $mode $corner \
    [worst_slack -max -scene ${mode}_$corner] [worst_slack -min -scene ${mode}_$corner]]
}
# the sync logic's registers, to set beside the same figures of the start database
puts $channel "\nworst slack at the sync registers"
foreach pin [get_pins -quiet {u_core.u_regs.sync_out$_DFF_PN0_/D u_core.u_regs.sync_count*/D}] {
  foreach mode {func shift} {
    set line [format "%-45s %-6s" [get_full_name $pin] $mode]
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -scenes ${mode}_$corner] 0]
      append line [format " %s %8s" [expr {$delay eq "max" ? "setup" : "hold"}] \
        [expr {$path eq "" ? "none" : [sta::format_time [$path slack] 3]}]]
    }
    puts $channel $line
  }
}
puts $channel "\nworst slack through each input pin of the touched nets"
foreach pin $pins {
  foreach mode {func shift} {
    set line [format "%-45s %-6s" $pin $mode]
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $delay -scenes ${mode}_$corner] 0]
      append line [format " %s %8s" [expr {$delay eq "max" ? "setup" : "hold"}] \
        [expr {$path eq "" ? "none" : [sta::format_time [$path slack] 3]}]]
    }
    puts $channel $line
  }
}
close $channel
foreach mode [expr {[llength $pins] ? {func shift} : {}}] {
  foreach delay {max min} {
    report_checks -path_delay $delay -through [get_pins $pins] -scenes ${mode}_$corner -group_path_count 2 \
      -fields {slew cap} -digits 3 >> $file
  }
}
puts "eco timing: [exec head -2 $file]"
