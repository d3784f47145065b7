source $::env(FLOW_LIB)/load.tcl

set start_time [clock seconds]
set bank_count 8

proc fail {message} {
  puts stderr "bank table: $message"
  exit 1
}

# latency cycles from the simulation
set latency_log $::env(LATENCY_LOG)
if {![file exists $latency_log]} {
  fail "no latency simulation log $latency_log"
}
set log [open $latency_log]
set passed 0
while {[gets $log line] >= 0} {
  if {[string match "PASS:*" $line]} {
    set passed 1
    break
  }
  if {[regexp {^bank (\d+): C to merge +j0 (\d+) +j1 (\d+) +j2 (\d+) +j3 (\d+)$} $line -> bank j0 j1 j2 j3]} {
    set cycles($bank) [list $j0 $j1 $j2 $j3]
  }
}
close $log
if {!$passed} {
  fail "the latency simulation in $latency_log did not pass"
}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  if {![info exists cycles($bank)]} {
    fail "no latency cycles for bank $bank in $latency_log"
  }
}

# routed database and its extraction
set database $results/final.odb
set spef $results/final.spef
foreach file [list $database $spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
load_stage final $corners 1
read_corner_spefs $spef
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# buffers, inverters and hold delays pass a signal on, so a signal's wire includes the nets behind them
proc is_repeater {master} {
  set name [$master getName]
  if {![info exists ::repeater($name)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
      }
    }
    set ::repeater($name) [expr {$inputs == 1 && $outputs == 1}]
  }
  return $::repeater($name)
}

# routed length in um of the nets from a register's output through its repeaters, and the pins they reach
proc signal_wire {inst} {
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set length 0
  set sinks {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      fail "net [$net getName] from [string map {\\ {}} [$inst getName]] is not routed"
    }
    incr length [$wire getLength]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_repeater [$load getMaster]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list [expr {double($length) / $::dbu}] $sinks]
}

proc cells_named {pattern expression count what} {
  set cells {}
  foreach cell [get_cells -quiet $pattern] {
    if {[regexp $expression [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] != $count} {
    fail "found [llength $cells] $what, expected $count"
  }
  return $cells
}

proc worst_path {from to scene delay} {
  set worst {}
  foreach end [find_timing_paths -from $from -to $to -path_delay $delay -scenes $scene \
                 -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq {}} {
    fail "no $delay path in $scene from [get_full_name [lindex $from 0]] to [get_full_name [lindex $to 0]]"
  }
  return $worst
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# figures resting on the SRAM model are estimates at a corner that has only its typical Liberty
foreach corner {slow fast} {
  set estimate($corner) [expr {[lsearch -glob $liberty($corner) *${sram}_typ_*] >= 0}]
}

set merge_registers [cells_named u_core.u_xbar.out_data* {\.out_data\[\d+\]} 64 "merge registers"]
# the macro's address width sets the row registers: 10 bits on the 1024x64, 9 on the 512x64
set address_bits 0
foreach mterm [[[$block findInst u_core.u_bank0.u_sram.u_macro] getMaster] getMTerms] {
  if {[string match {A_ADDR\[*} [$mterm getName]]} {
    incr address_bits
  }
}
if {$address_bits == 0} {
  fail "no address pins on u_core.u_bank0.u_sram.u_macro"
}
set request_count [expr {2 + $address_bits + 2 * 64}]
set request_pin_names {A_WEN A_REN A_MEN}
for {set bit 0} {$bit < $address_bits} {incr bit} {
  lappend request_pin_names A_ADDR\[$bit\]
}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend request_pin_names A_DIN\[$bit\] A_BM\[$bit\]
}

for {set bank 0} {$bank < $bank_count} {incr bank} {
  set macro_name u_core.u_bank$bank.u_sram.u_macro
  set macro [$block findInst $macro_name]
  if {$macro eq "NULL" || [[$macro getMaster] getName] ne $sram} {
    fail "no bank macro $macro_name"
  }
  set box [$macro getBBox]
  set core [$block getCoreArea]
  set offset_x [expr {([$box xMin] + [$box xMax] - [$core xMin] - [$core xMax]) / 2.0}]
  set offset_y [expr {([$box yMin] + [$box yMax] - [$core yMin] - [$core yMax]) / 2.0}]
  if {abs($offset_x) > abs($offset_y)} {
    set side($bank) [expr {$offset_x > 0 ? "east" : "west"}]
  } else {
    set side($bank) [expr {$offset_y > 0 ? "north" : "south"}]
  }
  set gate {}
  foreach cell [get_cells -quiet u_core.u_bank$bank.u_clock_gate*] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
      lappend gate $cell
    }
  }
  if {[llength $gate] != 1} {
    fail "found [llength $gate] clock gates for bank $bank, expected 1"
  }
  set gate_name [get_full_name $gate]
  set request_registers [cells_named "u_core.u_xbar.g_bank\[$bank\].*" \
    "\\.g_bank\\\[$bank\\\]\\.(valid|write|row|wdata|wmask)_q" $request_count "request registers of bank $bank"]
  set read_registers [cells_named u_core.u_bank$bank.rdata* {\.rdata\[\d+\]} 64 "read-data registers of bank $bank"]

  # request pins and the centre of the pin edge
  set request_pins [get_pins $gate_name/GATE]
  set edge {}
  foreach pin_name $request_pin_names {
    set pin [get_pins -quiet $macro_name/$pin_name]
    set iterm [$macro findITerm $pin_name]
    if {$pin eq {} || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "pin $macro_name/$pin_name is missing or open"
    }
    lappend request_pins $pin
    set box [$iterm getBBox]
    if {$edge eq {}} {
      set edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      set edge [list [expr {min([lindex $edge 0], [$box xMin])}] [expr {min([lindex $edge 1], [$box yMin])}] \
                  [expr {max([lindex $edge 2], [$box xMax])}] [expr {max([lindex $edge 3], [$box yMax])}]]
    }
  }
  set edge_x [expr {([lindex $edge 0] + [lindex $edge 2]) / 2.0}]
  set edge_y [expr {([lindex $edge 1] + [lindex $edge 3]) / 2.0}]

  # request wires, every register reaching the macro or its clock gate
  set lengths {}
  set reached {}
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $request_registers {
    set inst [sta::sta_to_db_inst $cell]
    lassign [signal_wire $inst] length sinks
    set ends [lsearch -all -inline -regexp $sinks "^([string map {. \\.} $macro_name]|[string map {. \\.} $gate_name])/"]
    if {![llength $ends]} {
      fail "request register [get_full_name $cell] reaches no pin of bank $bank"
    }
    lappend reached {*}$ends
    lappend lengths [list $length [get_full_name $cell]]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  foreach pin_name $request_pin_names {
    if {[lsearch -exact $reached $macro_name/$pin_name] < 0} {
      fail "no request register of bank $bank reaches $macro_name/$pin_name through repeaters"
    }
  }
  set centre_x [expr {$sum_x / [llength $request_registers]}]
  set centre_y [expr {$sum_y / [llength $request_registers]}]
  set distance($bank) [expr {(abs($centre_x - $edge_x) + abs($centre_y - $edge_y)) / $dbu}]
  set lengths [lsort -real -decreasing -index 0 $lengths]
  set request_longest($bank) [lindex $lengths 0]
  set request_mean($bank) [mean [lmap item $lengths {lindex $item 0}]]

  # return wires, from the read-data registers toward the merge
  set lengths {}
  foreach cell $read_registers {
    lassign [signal_wire [sta::sta_to_db_inst $cell]] length sinks
    if {![llength $sinks]} {
      fail "read-data register [get_full_name $cell] drives nothing"
    }
    lappend lengths [list $length [get_full_name $cell]]
  }
  set lengths [lsort -real -decreasing -index 0 $lengths]
  set return_longest($bank) [lindex $lengths 0]
  set return_mean($bank) [mean [lmap item $lengths {lindex $item 0}]]

  # setup at the slow corner, hold at the fast one
  set macro_cell [get_cells $macro_name]
  foreach {check delay corner} {setup max slow hold min fast} {
    set request($bank,$check) [worst_path $request_registers $request_pins func_$corner $delay]
    set capture($bank,$check) [worst_path $macro_cell $read_registers func_$corner $delay]
    set merge($bank,$check) [worst_path $read_registers $merge_registers func_$corner $delay]
  }
  puts "bank $bank: request [format %.1f $request_mean($bank)] um mean, return [format %.1f $return_mean($bank)] um mean"
}

# the farthest bank has the longest request wires on average
set farthest 0
for {set bank 1} {$bank < $bank_count} {incr bank} {
  if {$request_mean($bank) > $request_mean($farthest)} {
    set farthest $bank
  }
}

proc length {value} {
  format %.1f $value
}

proc slack {worst} {
  format %.3f [lindex $worst 0]
}

proc short_name {name} {
  regsub {^u_core\.(u_xbar\.|u_bank\d\.(u_sram\.u_macro/)?)?} [regsub {\$_DFF\w*} $name {}] {}
}

# text wrapped to the page, and simple tables whose last column wraps the same way
proc wrap {text width} {
  set lines {}
  set line {}
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne {} && [string length "$line $word"] > $width} {
      lappend lines $line
      set line $word
    } elseif {$line eq {}} {
      set line $word
    } else {
      append line " $word"
    }
  }
  lappend lines $line
}

proc paragraph {text} {
  concat [wrap $text 78] [list {}]
}

proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  set last [expr {[llength $header] - 1}]
  set wrapped {}
  foreach item $rows {
    set lines [wrap [lindex $item end] 56]
    lappend wrapped [lreplace $item end end $lines]
    set sizes [lmap cell [lrange $item 0 end-1] {string length $cell}]
    lappend sizes [tcl::mathfunc::max 0 {*}[lmap line $lines {string length $line}]]
    set widths [lmap width $widths size $sizes {expr {max($width, $size)}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set text [list $rule [format_row $widths $header] $rule]
  foreach item $wrapped {
    set first 1
    foreach line [lindex $item end] {
      set cells [expr {$first ? [lreplace $item end end $line] : [concat [lrepeat $last {}] [list $line]]}]
      lappend text [format_row $widths $cells]
      set first 0
    }
  }
  concat $text [list $rule {}]
}

proc format_row {widths cells} {
  set line {}
  foreach width $widths cell $cells {
    append line [format "%-*s  " $width $cell]
  }
  string trimright $line
}

set sram_estimate {}
foreach corner {slow fast} {
  if {$estimate($corner)} {
    lappend sram_estimate $corner
  }
}
if {[llength $sram_estimate]} {
  set sram_note "The kit gives only a typical Liberty model of the SRAM for the [join $sram_estimate { and }]\
    corner here, so the request and capture slacks at that corner are estimates."
} else {
  set sram_note "The request and capture slacks rest on the kit's slow and fast Liberty models of the SRAM."
}

set text [list ".. generated by flow/lib/bank_table.tcl (make bank-table) from $database; edits are lost" ""]
lappend text "Bank paths" "==========" ""
lappend text {*}[paragraph "Each bank takes its requests from registers at the crossbar in the centre of the core\
  and returns its read data through a register in its own placement strip, beside the macro. Bank $farthest, on\
  the $side($farthest) side, has the longest routed request wires and so is taken as the farthest bank."]

lappend text "Farthest bank" "-------------" ""
lappend text {*}[paragraph "The table gives bank $farthest in full. The worst path of each check is named by its\
  endpoint."]
set rows [list \
  [list "side" $side($farthest)] \
  [list "distance, request registers to pin edge" "[length $distance($farthest)] um"] \
  [list "request wire, mean" "[length $request_mean($farthest)] um"] \
  [list "request wire, longest" "[length [lindex $request_longest($farthest) 0]] um,\
    ``[short_name [lindex $request_longest($farthest) 1]]``"] \
  [list "return wire, mean" "[length $return_mean($farthest)] um"] \
  [list "return wire, longest" "[length [lindex $return_longest($farthest) 0]] um,\
    ``[short_name [lindex $return_longest($farthest) 1]]``"]]
foreach label {request capture merge} {
  foreach {check corner} {setup slow hold fast} {
    set worst [set ${label}($farthest,$check)]
    lappend rows [list "$label $check slack, $corner corner" "[slack $worst] ns, ``[short_name [lindex $worst 1]]``"]
  }
}
lappend rows [list "cycles from C to merge, ranks 0 to 3" [join $cycles($farthest) {, }]]
lappend text {*}[table {quantity value} $rows]

lappend text "All banks" "---------" ""
lappend text {*}[paragraph "Wires give the mean and the longest signal in um, slacks the setup and the hold slack\
  in ns, and cycles the ranks 0 to 3."]
set rows {}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  lappend rows [list $bank $side($bank) [length $distance($bank)] \
    "[length $request_mean($bank)] / [length [lindex $request_longest($bank) 0]]" \
    "[length $return_mean($bank)] / [length [lindex $return_longest($bank) 0]]" \
    "[slack $request($bank,setup)] / [slack $request($bank,hold)]" \
    "[slack $capture($bank,setup)] / [slack $capture($bank,hold)]" \
    "[slack $merge($bank,setup)] / [slack $merge($bank,hold)]" \
    [join $cycles($bank) { }]]
}
lappend text {*}[table {bank side distance {request wire} {return wire} {request slack} {capture slack} \
  {merge slack} cycles} $rows]

lappend text "Sources" "-------" ""
if {[info exists ::env(BANK_TABLE_LAYOUT)] && $::env(BANK_TABLE_LAYOUT) ne ""} {
  set layout_source "the routed database $database of $::env(BANK_TABLE_LAYOUT)"
} else {
  fail "BANK_TABLE_LAYOUT names no commit or run of the routed database"
}
lappend text {*}[paragraph "Placement and wires come from $layout_source. Slacks come from static\
  timing of that database in function mode, with the constraints $::env(SDC) and the parasitics extracted into\
  $spef. Setup is checked at the slow corner and hold at the fast corner."]
lappend text {*}[table {figure measured} [list \
  [list "distance" "from the centre of the bank's $request_count request registers to the centre of its macro's signal pins,\
    along x plus y"] \
  [list "request wire" "routed length of every net from a request register (``valid_q``, ``write_q``, ``row_q``,\
    ``wdata_q`` and ``wmask_q`` of ``g_bank\[N\]``) through the buffers, inverters and hold delays that follow\
    it, to the macro and its clock gate"] \
  [list "return wire" "the same from each of the 64 read-data registers ``rdata`` to the first logic cells of\
    the merge"] \
  [list "request slack" "request registers to ``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_WEN``, ``A_REN``, ``A_MEN``\
    and the clock gate's ``GATE``"] \
  [list "capture slack" "macro ``A_DOUT`` to the read-data registers"] \
  [list "merge slack" "read-data registers to the crossbar's merge registers ``out_data``"] \
  [list "cycles" "latency simulation of the crossbar and banks in RTL (``tests/latency/run.sh``), from the\
    registered compare result (C) to the merge of each read, for the request ranks 0 to 3"]]]
lappend text {*}[paragraph "$sram_note Hold slack is measured against the constraints alone, without the\
  [format %.2f $sram_hold_margin] ns that the flow's repair keeps on top of them at the SRAM clock pins. The\
  cycles are those of the RTL and hold in the layout while every slack above is positive."]

set table_file $::env(BANK_TABLE)
set out [open $table_file.tmp w]
puts -nonewline $out [join $text \n]
close $out
file rename -force $table_file.tmp $table_file
puts "bank table: bank $farthest is the farthest, wrote $table_file in [expr {[clock seconds] - $start_time}] s"
