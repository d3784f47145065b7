set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)

# pads only where the source puts them
set_dont_use {sg13g2_IOPad*}

# registers pair by name with the source, for the equivalence and structure checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units stay apart in the names, so that layout scripts and reports find them by instance
set_keep_hierarchy -all -across

set includes {}
foreach dir $::env(SYNTH_INCLUDES) {
  lappend includes -include $dir
}
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach name $::env(SYNTH_DEFINES) {
    lappend defines -define $name
  }
}
read_rtl -top $::env(SYNTH_TOP) {*}$includes {*}$defines {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

report_cell_usage > $::env(SYNTH_REPORTS)/synth_cells.rpt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_timing.rpt
write_netlist -flat -paths $::env(SYNTH_OUT)
