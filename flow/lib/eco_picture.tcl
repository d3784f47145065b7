source $::env(BLOCK_DIR)/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# new registers and gates, from the report of the logic patch
set names {}
set section ""
foreach line [split [read [open $::env(ECO_REPORT)]] \n] {
  if {[regexp {^(new registers|cells added|cells removed|nets reused|closing check)} $line section]} {
    continue
  }
  if {$section in {"new registers" "cells added"} && [string match "  *" $line]} {
    lappend names [lindex $line 0]
  }
}

set block [ord::get_db_block]
set x0 1e12
set y0 1e12
set x1 0
set y1 0
foreach name [lsort -unique $names] {
  set escaped [string map {[ \\[ ] \\]} $name]
  set inst [$block findInst $escaped]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "picture: no cell $name"
  }
  select -type Inst -name [string map {[ \\[ ] \\]} [$inst getName]] -highlight 0
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
puts "picture: [llength [lsort -unique $names]] new cells marked"

# the area of the new cells, with wires hidden so that the marks show
set dbu [$block getDbUnitsPerMicron]
set margin [expr {40 * $dbu}]
save_image -width 1000 \
  -area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
    [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option {Nets/Reset false} -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(PICTURE_OUT)
