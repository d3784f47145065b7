source $::env(FLOW_LIB)/load.tcl

set report $reports/detour_report.rpt
file delete $report

# routed design and constraints
set corner $::env(CORNER)
set ::clock_tree_built 1
read_views [list $corner]
read_db $results/final.odb
read_constraints

# extraction, or the SPEF given
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  if {![file readable $spef]} {
    error "detour report: cannot read $spef"
  }
  read_spef $spef
} else {
  read_corner_spefs $results/final.spef
  set spef $results/final_$corner.spef
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bank_count 8
set critical_limit 1.0

# Segments are summed point to point. Vias add no length, and the router's small patch
# rectangles are left out, so the sum falls short of dbWire getLength by a few tenths of a um.
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "detour report: net [$net getName] has no routed wire"
  }
  set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $starts} {
      set last {}
    } elseif {$opcode in $points} {
      set point [$decoder getPoint]
      if {$last ne {} && $point ne $last} {
        lappend segments [concat $last $point]
      }
      set last $point
    }
  }
  if {![llength $segments]} {
    error "detour report: net [$net getName] has a wire without segments"
  }
  return $segments
}

proc routed_length {net} {
  set name [$net getName]
  if {![info exists ::routed($name)]} {
    set length 0
    foreach segment [wire_segments $net] {
      lassign $segment x1 y1 x2 y2
      set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set ::routed($name) [expr {double($length) / $::dbu}]
  }
  return $::routed($name)
}

# wire of axis-parallel segments inside a box
proc inside_length {segments box} {
  lassign $box x_low y_low x_high y_high
  set length 0
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set width [expr {min(max($x1, $x2), $x_high) - max(min($x1, $x2), $x_low)}]
    set height [expr {min(max($y1, $y2), $y_high) - max(min($y1, $y2), $y_low)}]
    if {$width >= 0 && $height >= 0} {
      set length [expr {$length + $width + $height}]
    }
  }
  expr {double($length) / $::dbu}
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "detour report: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  list $x $y
}

proc bterm_point {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# half-perimeter of the pin centres
proc half_perimeter {name points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
  if {$length == 0} {
    error "detour report: the pins of $name share one point"
  }
  return $length
}

proc net_half_perimeter {net} {
  set points [lmap iterm [$net getITerms] {iterm_point $iterm}]
  foreach bterm [$net getBTerms] {
    lappend points [bterm_point $bterm]
  }
  half_perimeter "net [$net getName]" $points
}

proc detour {length hpwl} {
  expr {$length > 1.25 * $hpwl && $length - $hpwl > 50.0}
}

proc timing_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "detour report: no timing pin $name"
  }
  return $pin
}

proc checked_slack {slack where} {
  if {![string is double -strict $slack] || abs($slack) > 1e3} {
    error "detour report: slack '$slack' $where is no time"
  }
  return $slack
}

# Pin properties give the worst slack over every scene, shift included, so the slack is read
# from the paths of the one function scene instead.
proc path_slack {pin} {
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay max -scenes func_$::corner] {
    set slack [checked_slack [get_property $path slack] "through [get_full_name $pin]"]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc load_slack {net} {
  set worst ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [timing_pin $iterm]
    set slack [path_slack $pin]
    if {$slack eq ""} {
      error "detour report: no setup path through [get_full_name $pin] in func_$::corner"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "detour report: net [$net getName] has no load pin"
  }
  return $worst
}

# Being the worst over every scene, the pin property bounds the function slack from below,
# so only pins under the limit there need their paths searched.
proc critical_slack {net} {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set worst ""
  foreach iterm [expr {[llength $drivers] ? $drivers : $loads}] {
    set pin [timing_pin $iterm]
    set bound [get_property $pin slack_max]
    if {$bound eq "INF" || [checked_slack $bound "at [get_full_name $pin]"] >= $::critical_limit} {
      continue
    }
    set slack [path_slack $pin]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  expr {$worst ne "" && $worst < $::critical_limit ? $worst : ""}
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::repeater_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# From a macro pin through repeaters to the cell or port at the far end. Each hop is a net with
# the two pins that the chain enters and leaves it by.
proc trace_chain {iterm direction} {
  set pin $iterm
  set hops {}
  while {1} {
    set net [$pin getNet]
    if {[llength $hops] == 50} {
      error "detour report: the $direction chain of [[lindex $hops 0 0] getName] runs past 50 nets"
    }
    set ends {}
    foreach other [$net getITerms] {
      if {$direction eq "request" ? [$other isOutputSignal] : ([$other isInputSignal] &&
          [[[$other getInst] getMaster] getName] ni $::diode_cells)} {
        lappend ends $other
      }
    }
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq ($direction eq "request" ? "INPUT" : "OUTPUT")} {
        lappend ports $bterm
      }
    }
    if {[llength $ends] + [llength $ports] != 1} {
      error "detour report: net [$net getName] of a $direction chain has [llength $ends] cell and\
        [llength $ports] port ends"
    }
    if {[llength $ports]} {
      set end_point [bterm_point [lindex $ports 0]]
      set end_name "port [[lindex $ports 0] getName]"
    } else {
      set end [lindex $ends 0]
      set end_point [iterm_point $end]
      set end_name "[[$end getInst] getName]/[[$end getMTerm] getName]"
    }
    lappend hops [list $net {*}[expr {$direction eq "request" ? [list $end_point [iterm_point $pin]] :
      [list [iterm_point $pin] $end_point]}]]
    if {[llength $ports] || ![is_repeater [$end getInst]]} {
      return [list $hops $end_point $end_name]
    }
    foreach other [[$end getInst] getITerms] {
      if {$direction eq "request" ? [$other isInputSignal] : [$other isOutputSignal]} {
        set pin $other
      }
    }
  }
}

# Wire along the net from the wire point nearest one pin to the one nearest another, so that
# branches to other pins are left out. Vias join the layers at one point.
proc path_length {net from to} {
  set edges [dict create]
  foreach segment [wire_segments $net] {
    lassign $segment x1 y1 x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    dict lappend edges "$x1 $y1" [list "$x2 $y2" $length]
    dict lappend edges "$x2 $y2" [list "$x1 $y1" $length]
  }
  set nodes {}
  foreach point [list $from $to] {
    lassign $point x y
    set nearest {}
    foreach node [dict keys $edges] {
      set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 1]} {
        set nearest [list $node $distance]
      }
    }
    lappend nodes [lindex $nearest 0]
  }
  lassign $nodes source target
  set distances [dict create $source 0]
  set open [list $source]
  while {[llength $open]} {
    set node [lindex $open 0]
    foreach other $open {
      if {[dict get $distances $other] < [dict get $distances $node]} {
        set node $other
      }
    }
    if {$node eq $target} {
      return [expr {double([dict get $distances $node]) / $::dbu}]
    }
    set open [lsearch -all -inline -exact -not $open $node]
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      set distance [expr {[dict get $distances $node] + $length}]
      if {![dict exists $distances $next] || $distance < [dict get $distances $next]} {
        dict set distances $next $distance
        lappend open $next
      }
    }
  }
  error "detour report: the wire of net [$net getName] does not join the chain's pins"
}

# Each channel lies between a pair's first bank and the end of the bank before it, so the pinwheel has one
# at each corner, across the north, east, south and west sides. The north and south pairs also stand a halo
# apart, and the north pads' wires pass down that gap.
proc find_channel {side first second} {
  set boxes {}
  foreach bank [list $first $second] {
    set inst [$::block findInst u_core.u_bank$bank.u_sram.u_macro]
    if {$inst eq "NULL"} {
      error "detour report: $side channel not found, no macro of bank $bank"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $boxes a b
  set x_low [expr {min([lindex $a 2], [lindex $b 2])}]
  set x_high [expr {max([lindex $a 0], [lindex $b 0])}]
  set y_low [expr {min([lindex $a 3], [lindex $b 3])}]
  set y_high [expr {max([lindex $a 1], [lindex $b 1])}]
  if {$x_low < $x_high} {
    set box [list $x_low [expr {max([lindex $a 1], [lindex $b 1])}] $x_high [expr {min([lindex $a 3], [lindex $b 3])}]]
  } elseif {$y_low < $y_high} {
    set box [list [expr {max([lindex $a 0], [lindex $b 0])}] $y_low [expr {min([lindex $a 2], [lindex $b 2])}] $y_high]
  } else {
    error "detour report: $side channel not found, banks $first and $second overlap"
  }
  lassign $box x0 y0 x1 y1
  if {$x0 >= $x1 || $y0 >= $y1} {
    error "detour report: $side channel not found, banks $first and $second do not face each other"
  }
  list $side $box u_core.u_bank$first.u_sram.u_macro u_core.u_bank$second.u_sram.u_macro
}

# channels and the gaps between the north and south pairs
set channels [list [find_channel north 1 2] [find_channel east 3 4] [find_channel south 5 6] \
  [find_channel west 7 0] [find_channel north-gap 0 1] [find_channel south-gap 5 4]]
set channel_banks {}
foreach channel $channels {
  foreach name [lrange $channel 2 3] {
    if {[regexp {u_bank(\d+)\.} $name - bank]} {
      lappend channel_banks $bank
    }
  }
}

set_mode func
set_scene func_$corner

# macro nets and their chains by bank
set repeater_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
set diode_cells {sg13g2_antennanp}
set records {}
set chains {}
set tied_pins {}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set macro_name u_core.u_bank$bank.u_sram.u_macro
  set macro [$block findInst $macro_name]
  if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} {
    error "detour report: no bank macro $macro_name"
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set direction return
    } elseif {[$iterm isInputSignal]} {
      set direction request
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match {sg13g2_tie*} [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      # tied test inputs, nothing to time
      if {$tied} {
        lappend tied_pins $pin
        continue
      }
    } else {
      error "detour report: pin $macro_name/$pin is neither input nor output"
    }
    set length [routed_length $net]
    set hpwl [net_half_perimeter $net]
    set slack [load_slack $net]
    lappend records [list $bank $direction $pin [$net getName] $length $hpwl [expr {$length / $hpwl}] $slack]

    lassign [trace_chain $iterm $direction] hops end_point end_name
    set length 0.0
    set whole 0.0
    foreach hop $hops {
      lassign $hop chain_net from to
      set length [expr {$length + [path_length $chain_net $from $to]}]
      set whole [expr {$whole + [routed_length $chain_net]}]
    }
    set hpwl [half_perimeter "the $direction chain of $macro_name/$pin" [list [iterm_point $iterm] $end_point]]
    if {$direction eq "return"} {
      set slack [load_slack [lindex $hops end 0]]
    }
    lappend chains [list $bank $direction $pin [llength $hops] $length $hpwl [expr {$length / $hpwl}] $slack $end_name \
      $whole]
  }
}
if {![llength $records]} {
  error "detour report: no signal net on the bank macros"
}

# critical signal nets
set critical {}
set signal_count 0
set pad_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  incr signal_count
  set slack [critical_slack $net]
  if {$slack eq ""} {
    continue
  }
  set pad_only [expr {[$net getWire] eq "NULL"}]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isPad] && ![$master isCover]} {
      set pad_only 0
    }
  }
  # port to pad through the bond pad, joined without routing
  if {$pad_only} {
    incr pad_count
    continue
  }
  set segments [wire_segments $net]
  set length [routed_length $net]
  set hpwl [net_half_perimeter $net]
  set driver [expr {[llength [$net getBTerms]] ? "port" : "-"}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  set inside [lmap channel $channels {inside_length $segments [lindex $channel 1]}]
  lappend critical [list [$net getName] $driver [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
    $length $hpwl [expr {$length / $hpwl}] $slack $inside]
}
if {![llength $critical]} {
  error "detour report: no signal net with a func_$corner setup slack under $critical_limit ns"
}

# per bank and direction
proc bank_summary {rows name_columns} {
  set summary {}
  for {set bank 0} {$bank < $::bank_count} {incr bank} {
    foreach direction {request return} {
      set group [lsearch -all -inline -index 0 -integer [lsearch -all -inline -index 1 $rows $direction] $bank]
      if {![llength $group]} {
        error "detour report: no $direction net on bank $bank"
      }
      set routed 0.0
      set hpwl 0.0
      foreach row $group {
        set routed [expr {$routed + [lindex $row 4]}]
        set hpwl [expr {$hpwl + [lindex $row 5]}]
      }
      set worst_ratio [lindex [lsort -real -decreasing -index 6 $group] 0]
      set worst_slack [lindex [lsort -real -index 7 $group] 0]
      set label [expr {$bank in $::channel_banks ? "$bank *" : $bank}]
      lappend summary [list $label $direction [llength $group] [format %.1f $routed] [format %.1f $hpwl] \
        [format %.3f [expr {$routed / $hpwl}]] [format %.3f [lindex $worst_ratio 6]] \
        [join [lmap column $name_columns {lindex $worst_ratio $column}]] [format %.3f [lindex $worst_slack 7]]]
    }
  }
  return $summary
}

# text tables
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set lines {}
  foreach row [concat [list $header] $rows] {
    set line {}
    foreach width $widths cell $row {
      append line [format "%-*s  " $width $cell]
    }
    lappend lines [string trimright $line]
  }
  return $lines
}

proc net_row {record} {
  lassign $record bank direction pin net length hpwl ratio slack
  list $bank $direction $pin $net [format %.1f $length] [format %.1f $hpwl] [format %.3f $ratio] [format %.3f $slack]
}

proc chain_row {chain} {
  lassign $chain bank direction pin count length hpwl ratio slack end whole
  list $bank $direction $pin $count [format %.1f $length] [format %.1f $whole] [format %.1f $hpwl] \
    [format %.3f $ratio] [format %.3f $slack] $end
}

proc critical_row {record} {
  lassign $record net driver pins length hpwl ratio slack inside
  set passes {}
  foreach channel $::channels wire $inside {
    if {$wire > 0} {
      lappend passes "[lindex $channel 0] [format %.1f $wire]"
    }
  }
  list $net $driver $pins [format %.1f $length] [format %.1f $hpwl] [format %.3f $ratio] [format %.3f $slack] \
    [expr {[llength $passes] ? [join $passes {, }] : "-"}]
}

# header and channels
set tied_names [lsort -unique [lmap pin $tied_pins {regsub {\[\d+\]$} $pin {[*]}}]]
set text [list "routed length against pin half-perimeter of the bank macro paths and the critical nets" \
  "database $results/final.odb" \
  "extraction $spef, setup slack in func_$corner" \
  "lengths in um, slacks in ns, ratio is routed length over half-perimeter" \
  "pins are taken at the centre of their shapes and a wire may end anywhere on one, so a direct wire can come out under 1" \
  "a detour is a routed length over 1.25 times and 50 um above the half-perimeter" ""]
set rows {}
foreach channel $channels {
  lassign $channel side box west east
  lappend rows [list $side {*}[lmap value $box {format %.2f [expr {$value / double($dbu)}]}] "$west, $east"]
}
lappend text "channels at the four corners of the pinwheel, and the gaps between the north and south pairs"
lappend text {*}[table {channel {x low} {y low} {x high} {y high} between} $rows] ""

# macro nets
set macro_detours {}
foreach record $records {
  if {[detour [lindex $record 4] [lindex $record 5]]} {
    lappend macro_detours $record
  }
}
set macro_detours [lsort -real -index 7 $macro_detours]
lappend text "bank macro nets, slack at the net's load pins" \
  "left out: the clock nets and [llength $tied_pins] test pins held by tie cells ([join $tied_names {, }])" \
  "* marks the banks beside a channel or gap"
lappend text {*}[table {bank direction nets routed hpwl ratio {worst ratio} {net of worst ratio} {worst slack}} \
  [bank_summary $records {2 3}]] ""
lappend text "macro net detours, by slack"
if {[llength $macro_detours]} {
  lappend text {*}[table {bank direction pin net routed hpwl ratio slack} [lmap record $macro_detours {net_row $record}]]
} else {
  lappend text "none"
}
lappend text ""

# lowest slack
lappend text "20 macro nets of lowest slack"
set rows {}
foreach record [lrange [lsort -real -index 7 $records] 0 19] {
  lappend rows [concat [net_row $record] [expr {$record in $macro_detours ? "yes" : "no"}]]
}
lappend text {*}[table {bank direction pin net routed hpwl ratio slack detour} $rows] ""

# chains
set chain_detours {}
set chain_nets 0
set chain_length 0.0
set chain_whole 0.0
foreach chain $chains {
  if {[detour [lindex $chain 4] [lindex $chain 5]]} {
    lappend chain_detours $chain
  }
  incr chain_nets [lindex $chain 3]
  set chain_length [expr {$chain_length + [lindex $chain 4]}]
  set chain_whole [expr {$chain_whole + [lindex $chain 9]}]
}
set chain_detours [lsort -real -index 7 $chain_detours]
set critical_chains {}
foreach chain $chain_detours {
  if {[lindex $chain 7] < $critical_limit} {
    lappend critical_chains $chain
  }
}
lappend text "bank macro chains, through buffers, inverters and delay cells to the register or port at the far end" \
  "routed is the wire from pin to pin along the chain, branches of its nets to other pins left out;\
  with them the nets hold [format %.1f $chain_whole] um against [format %.1f $chain_length] um" \
  "hpwl runs from the far end pin to the macro pin" \
  "slack at the macro pin of a request, at the far end of a return; [llength $chains] chains of $chain_nets nets"
lappend text {*}[table {bank direction chains routed hpwl ratio {worst ratio} {chain of worst ratio} {worst slack}} \
  [bank_summary $chains {2 8}]] ""
lappend text "chain detours with slack under $critical_limit ns, by slack"
if {[llength $critical_chains]} {
  lappend text {*}[table {bank direction pin nets routed {whole nets} hpwl ratio slack {far end}} \
    [lmap chain $critical_chains {chain_row $chain}]]
} else {
  lappend text "none"
}
set rest [lrange $chain_detours [llength $critical_chains] end]
if {[llength $rest]} {
  lappend text "and [llength $rest] chain detours of slack [format %.3f [lindex $rest 0 7]] ns and more"
}
lappend text ""

# critical nets
set critical_detours {}
foreach record $critical {
  if {[detour [lindex $record 3] [lindex $record 4]]} {
    lappend critical_detours $record
  }
}
set critical_detours [lsort -real -index 6 $critical_detours]
set header {net driver pins routed hpwl ratio slack {wire in channels}}
lappend text "critical nets: [llength $critical] of $signal_count signal nets carry a func_$corner setup path under\
  $critical_limit ns, slack at the driver pin or, with a port driving, at the loads" \
  "left out: $pad_count critical nets from ports to pads, joined through the bond pads without routing"
lappend text "critical net detours, by slack"
if {[llength $critical_detours]} {
  lappend text {*}[table $header [lmap record $critical_detours {critical_row $record}]]
} else {
  lappend text "none"
}
lappend text ""
lappend text "20 longest critical nets"
lappend text {*}[table $header [lmap record [lrange [lsort -real -decreasing -index 3 $critical] 0 19] \
  {critical_row $record}]] ""

# critical wire in the channels
set rows {}
set channel_rows {}
set index 0
foreach channel $channels {
  set passing {}
  set length 0.0
  foreach record $critical {
    set inside [lindex $record 7 $index]
    if {$inside > 0} {
      lappend passing $record
      set length [expr {$length + $inside}]
    }
  }
  set side [lindex $channel 0]
  if {[llength $passing]} {
    set passing [lsort -real -index 6 $passing]
    lappend rows [list $side [llength $passing] [format %.1f $length] [format %.3f [lindex $passing 0 6]] \
      [lindex $passing 0 0]]
  } else {
    lappend rows [list $side 0 0.0 - -]
  }
  foreach record $passing {
    lassign $record net driver pins length hpwl ratio slack inside
    lappend channel_rows [list $side $net $driver [format %.1f [lindex $inside $index]] [format %.1f $length] \
      [format %.1f $hpwl] [format %.3f $ratio] [format %.3f $slack] [expr {[detour $length $hpwl] ? "yes" : "no"}]]
  }
  incr index
}
lappend text "critical nets with wire in the channels"
lappend text {*}[table {channel nets {wire inside} {worst slack} {net of worst slack}} $rows] ""
if {[llength $channel_rows]} {
  lappend text {*}[table {channel net driver inside routed hpwl ratio slack detour} $channel_rows] ""
}
lappend text "detours: [llength $macro_detours] of [llength $records] macro nets, [llength $chain_detours] of\
  [llength $chains] chains, [llength $critical_detours] of [llength $critical] critical nets"

# written aside, then renamed
set file $report.tmp
set out [open $file w]
puts $out [join $text \n]
close $out
file rename -force $file $report
puts [join $text \n]
