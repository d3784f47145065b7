source $::env(FLOW_LIB)/load.tcl

load_stage route $corners 1

# two rounds of the post-route repair, since routing its cells again cost one bank pin 0.04 ns of hold,
# and the chain heads' trim after them
if {[file exists $::env(BLOCK_DIR)/eco.tcl]} {
  source $::env(BLOCK_DIR)/eco.tcl
  source $::env(BLOCK_DIR)/eco.tcl
}
if {[file exists $::env(BLOCK_DIR)/eco_heads.tcl]} {
  source $::env(BLOCK_DIR)/eco_heads.tcl
}

# the reports read the constraints' own hold uncertainty, not the repair's margins
bank_hold_uncertainty 0
scan_head_hold_uncertainty 0

check_placement -verbose
foreach net [concat $power_nets $ground_nets] {
  check_power_grid -net $net -error_file $reports/final.grid_$net.rpt
}

extract_routed $results/final.spef
report_stage final

# worst slack of each mode and corner, to set beside sign-off's
set channel [open $reports/final.modes.rpt w]
foreach mode {func shift} {
  foreach corner $corners {
    set line [format "%-6s %-5s setup %7.3f hold %7.3f" $mode $corner \
      [worst_slack -max -scene ${mode}_$corner] [worst_slack -min -scene ${mode}_$corner]]
    puts $channel $line
    puts "final: $line"
  }
}
close $channel

save_stage final 1
write_netlist $results/final.v
