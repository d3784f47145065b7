source $::env(FLOW_LIB)/load.tcl

read_views {slow}
read_db $results/final.odb

# a flop is gated where its clock passes a clock gate on the way back to the pad
proc behind_gate {net} {
  while {1} {
    if {[info exists ::gated_net($net)]} {
      return $::gated_net($net)
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "gating report: clock net [$net getName] has no driver"
    }
    set master [[$driver getInst] getMaster]
    switch -glob [$master getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set answer 1
      }
      sg13g2_buf_* - sg13g2_inv_* {
        set answer [behind_gate [[[$driver getInst] findITerm A] getNet]]
      }
      default {
        set answer 0
      }
    }
    set ::gated_net($net) $answer
    return $answer
  }
}

set flops 0
set gated 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master]} {
    incr gates
  }
  if {![string match sg13g2_sdf* $master]} {
    continue
  }
  incr flops
  incr gated [behind_gate [[$inst findITerm CLK] getNet]]
}
if {$flops == 0} {
  error "gating report: no scan flops in the database"
}

set line [format "clock gates %d, flops %d, behind a gate %d (%.1f%%)" $gates $flops $gated [expr {100.0 * $gated / $flops}]]
set channel [open $reports/clock_gating.rpt w]
puts $channel $line
close $channel
puts $line
