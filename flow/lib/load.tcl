source $::env(BLOCK_DIR)/setup.tcl

# tool hooks of a step, where the tools have any
proc hook {step} {
  set file $::env(HOOKS)/$step.tcl
  if {[file exists $file]} {
    uplevel #0 source $file
  }
}

set results $::env(RESULTS)
set reports $::env(RESULTS)/reports
file mkdir $reports

proc read_views {{corner_list {slow}}} {
  set ::scene_corners $corner_list
  foreach corner $corner_list {
    foreach lib $::liberty($corner) {
      read_liberty $lib
    }
  }
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
}

# both modes at every corner, so that repairs see the shift paths too
proc read_constraints {} {
  foreach mode {func shift} {
    set_mode $mode
    foreach corner $::scene_corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::liberty($corner)
    }
  }
  read_modes
  source $::wire_rc
  cut_resistance
  set_dont_use $::dont_use
}

# behind a clock tree the constraints propagate the clocks, and port budgets follow the tree
proc read_modes {} {
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_scene func_[lindex $::scene_corners 0]
}

proc load_stage {stage {corner_list {slow}} {tree 0}} {
  set ::clock_tree_built $tree
  read_views $corner_list
  read_db $::results/$stage.odb
  read_constraints
}

proc save_stage {stage {def 0}} {
  write_db $::results/$stage.odb.tmp
  file rename -force $::results/$stage.odb.tmp $::results/$stage.odb
  if {$def} {
    write_def $::results/$stage.def
  }
}

# netlists for simulation and proofs leave out the cells that only the layout needs
proc write_netlist {file} {
  set cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $::physical_cells {
        if {[string match $pattern [$master getName]]} {
          lappend cells [$master getName]
        }
      }
    }
  }
  write_verilog -remove_cells $cells $file
}

proc report_stage {stage} {
  set file $::reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $file
  report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 -digits 3 > $::reports/$stage.internal.rpt
  report_tns -digits 3 >> $file
  report_wns -digits 3 >> $file
  report_worst_slack -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/$stage.limits.rpt
  report_design_area > $::reports/$stage.area.rpt
  puts "$stage: wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
}

# Nets that join pins by abutment alone, such as a port on its pad and bond pad, have no wire. The
# extraction still counts the pads' pin metal on them (about 1.6 pF a port), which sign-off's extraction
# leaves out, so their records are dropped to time the ports as sign-off does.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef.raw

  set bare {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
      dict set bare [$net getName] 1
    }
  }

  set input [open $spef.raw r]
  set output [open $spef.tmp w]
  set mapping 0
  set index {}
  set keep 1
  set dropped 0
  while {[gets $input line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set mapping 1
    } elseif {$mapping && [string match {\*[A-Z]*} $line]} {
      set mapping 0
    }
    if {$mapping && [string match {\*[0-9]*} $line]} {
      set fields [split $line]
      if {[dict exists $bare [string map {\\ {}} [lindex $fields 1]]]} {
        dict set index [lindex $fields 0] 1
      }
    } elseif {[string match {\*D_NET *} $line]} {
      set keep [expr {![dict exists $index [lindex [split $line] 1]]}]
      if {!$keep} {
        incr dropped
      }
    }
    if {$keep} {
      puts $output $line
    } elseif {$line eq "*END"} {
      set keep 1
    }
  }
  close $input
  close $output
  file rename -force $spef.tmp $spef
  file delete $spef.raw
  puts "extraction: $dropped nets without a wire left unannotated"
  if {$dropped == 0 && [dict size $bare] > 0} {
    error "extraction: [dict size $bare] nets without a wire, none of them found in $spef"
  }
  read_corner_spefs $spef
}

# sign-off scales the extracted capacitance by corner, so each corner reads a scaled copy
proc corner_spef {spef corner} {
  set scale [dict get $::corner_cap_scale $corner]
  set file [file rootname $spef]_$corner.spef
  set input [open $spef r]
  set text [read $input]
  close $input
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "extraction: $spef has no line *C_UNIT 1 PF to scale"
  }
  set output [open $file w]
  puts -nonewline $output $text
  close $output
  return $file
}

# The platform's RC script gives each cut a tenth of the technology LEF's resistance, which sign-off extracts
# with. A clock wire then read 500 ohm against 900 at sign-off, and the hold at a chain head 0.08 ns better.
proc cut_resistance {} {
  set input [open $::tech_lef r]
  set layer ""
  set cut 0
  set found 0
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1]; set cut 0 }
      TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
      RESISTANCE {
        if {$cut && [string is double -strict [lindex $words 1]]} {
          set_layer_rc -via $layer -resistance [expr {[lindex $words 1] * 1e-3}]
          incr found
        }
      }
    }
  }
  close $input
  if {$found == 0} {
    error "extraction: no cut resistance in $::tech_lef"
  }
}

proc chain_heads {} {
  set file $::results/scan_chains.txt
  if {![file readable $file]} {
    error "chain heads: no scan chain list $file"
  }
  set input [open $file r]
  set heads {}
  set head 0
  while {[gets $input line] >= 0} {
    if {[string match "chain *" $line]} {
      set head 1
    } elseif {$head} {
      lappend heads [string trim $line]
      set head 0
    }
  }
  close $input
  if {[llength $heads] != $::scan_chain_count} {
    error "chain heads: [llength $heads] in $file for $::scan_chain_count chains"
  }
  return $heads
}

# The shift mode's hold at the chain heads, from the scan-in pins under the tester's 0 ns minimum, shares its
# delay with the function mode's 9 ns scan-in bound, so these pins get their own, smaller hold margin there.
proc scan_head_hold_uncertainty {{margin 1}} {
  set pins [lmap head [chain_heads] {get_pins $head/CLK}]
  set_mode shift
  set_clock_uncertainty -hold [expr {$margin ? 0.05 + $::scan_head_hold_margin - $::hold_margin : 0.05}] $pins
  set_scene func_[lindex $::scene_corners 0]
}

# Bank names hold dots, not hierarchy, so a hierarchical search finds no bank clock pin. Until
# release 3.0 it found none and the margin below was never set.
proc bank_hold_uncertainty {{margin 1}} {
  set pins [get_pins -quiet {*.u_macro/A_CLK}]
  set banks 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram} {
      incr banks
    }
  }
  if {[llength $pins] != $banks || $banks == 0} {
    error "hold margin: [llength $pins] bank clock pins found for $banks banks"
  }
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$margin ? 0.05 + $::sram_hold_margin - $::hold_margin : 0.05}] $pins
  }
  set_scene func_[lindex $::scene_corners 0]
}

proc read_corner_spefs {spef} {
  foreach corner $::scene_corners {
    set file [corner_spef $spef $corner]
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $file
    }
  }
}
