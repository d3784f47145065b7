proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [$iterm getInst]
    }
  }
  error "scan: port $port has no pad"
}

proc input_pad_net {port} {
  set net [[[pad_of_port $port] findITerm p2c] getNet]
  if {$net eq "NULL"} {
    error "scan: pad of $port drives nothing"
  }
  return $net
}

proc driver_through_buffers {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

# a tie or buffer left without loads goes, and so does what fed it alone
proc remove_unloaded {net} {
  while {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return
    }
    set input [expr {[string match sg13g2_tie* $master] ? "NULL" : [[$inst findITerm A] getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc is_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

proc clock_root {net} {
  set inverted 0
  while {1} {
    if {[info exists ::clock_root_of($net)]} {
      return $::clock_root_of($net)
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPadIn {
        set root [[[[$inst findITerm pad] getNet] get1stBTerm] getName]
        if {$inverted} {
          error "scan: [$net getName] is an inverted $root, which needs a lockup"
        }
        set ::clock_root_of($net) $root
        return $root
      }
      sg13g2_slgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      sg13g2_buf_* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
        set inverted [expr {!$inverted}]
      }
      default {
        error "scan: clock net [$net getName] passes $master [$inst getName]"
      }
    }
  }
}

proc flop_domain {inst} {
  clock_root [[$inst findITerm CLK] getNet]
}

proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  array set twin $::scan_cells
  set enable [input_pad_net $::scan_enable_port]

  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists twin($master)]} {
      if {[regexp {^sg13g2_(df|dl[hl])} $master]} {
        error "scan: [$inst getName] is a $master, which has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    set replacement [odb::dbInst_create $block [$db findMaster $twin($master)] ${name}.scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$replacement findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$replacement findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $replacement rename $name
    incr count
  }
  puts "scan: $count flops replaced by scan flops"
  scan_out_ties
}

# a first stage takes its data straight from another domain, or holds a constant as a reset synchronizer does
proc first_stage {inst domain} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [driver_through_buffers $net]
  if {$driver eq "NULL"} {
    return 1
  }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  if {[is_flop $source] && [flop_domain $source] ne $domain} {
    return 1
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the value of a net that only ties feed, through buffers and inverters
proc constant_of {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_tielo {
        return $inverted
      }
      sg13g2_tiehi {
        return [expr {!$inverted}]
      }
      sg13g2_buf_* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
        set inverted [expr {!$inverted}]
      }
      default {
        return ""
      }
    }
  }
  return ""
}

proc scan_mux {port} {
  set net [[[pad_of_port $port] findITerm c2p] getNet]
  set mux [[driver_through_buffers $net] getInst]
  if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
    error "scan: $port is driven by [[$mux getMaster] getName] [$mux getName], not by a scan multiplexer"
  }
  return $mux
}

# the scan input of each output multiplexer, tied low in the source, gets a tie of its own
# that no repair may buffer, so that the stitch finds it after placement
proc scan_out_ties {} {
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster sg13g2_tielo]
  set index 0
  foreach port $::scan_out_ports {
    set mux [scan_mux $port]
    set found 0
    foreach pin {A0 A1} {
      set iterm [$mux findITerm $pin]
      set net [$iterm getNet]
      if {$net ne "NULL" && [constant_of $net] eq "0"} {
        $iterm disconnect
        remove_unloaded $net
        set tie [odb::dbInst_create $block $tie_master scan_tie_$index]
        set net [odb::dbNet_create $block scan_tie_$index]
        [$tie findITerm L_LO] connect $net
        $iterm connect $net
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        set found 1
        break
      }
    }
    if {!$found} {
      error "scan: multiplexer [$mux getName] at $port has no input tied low"
    }
    incr index
  }
}

proc scan_out_pin {port} {
  set mux [scan_mux $port]
  foreach pin {A0 A1} {
    set net [[$mux findITerm $pin] getNet]
    if {$net ne "NULL" && [string match scan_tie_* [$net getName]]} {
      return [$mux findITerm $pin]
    }
  }
  error "scan: multiplexer [$mux getName] at $port has lost its scan tie"
}

# nearest free flop in the bins, searched ring by ring around a point
proc nearest_free {bins_name size point reach} {
  upvar 1 $bins_name bins
  lassign $point x y
  set column [expr {$x / $size}]
  set row [expr {$y / $size}]
  set best ""
  set best_distance 0
  for {set ring 0} {$ring <= $reach} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      if {abs($i - $column) == $ring} {
        set rows {}
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          lappend rows $j
        }
      } else {
        set rows [list [expr {$row - $ring}] [expr {$row + $ring}]]
      }
      foreach j $rows {
        if {![info exists bins($i,$j)]} {
          continue
        }
        foreach {inst flop_x flop_y} $bins($i,$j) {
          set near [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
          if {$best eq "" || $near < $best_distance} {
            set best $inst
            set best_distance $near
          }
        }
      }
    }
    # a flop beyond this ring is farther than the ring's inner radius
    if {$best ne "" && $best_distance <= $ring * $size} {
      break
    }
  }
  list $best $best_distance
}

# The chains of a domain grow from their heads. At each step the chain whose end is nearest a free flop
# takes it, until the chain holds its share. A chain that has run out of near flops therefore waits while
# the others grow, rather than jumping across the core at once.
proc grow_chains {flops heads shares size} {
  foreach inst $flops {
    set place($inst) [center $inst]
  }
  foreach inst $heads {
    set taken($inst) 1
  }

  set columns {}
  set rows {}
  foreach inst $flops {
    lassign $place($inst) x y
    lappend columns [expr {$x / $size}]
    lappend rows [expr {$y / $size}]
    if {![info exists taken($inst)]} {
      lappend bins([expr {$x / $size}],[expr {$y / $size}]) $inst $x $y
    }
  }
  set reach [expr {max([tcl::mathfunc::max {*}$columns] - [tcl::mathfunc::min {*}$columns],
    [tcl::mathfunc::max {*}$rows] - [tcl::mathfunc::min {*}$rows])}]

  set count [llength $heads]
  for {set index 0} {$index < $count} {incr index} {
    set members($index) [list [lindex $heads $index]]
  }
  for {set left [expr {[llength $flops] - $count}]} {$left > 0} {incr left -1} {
    set pick -1
    for {set index 0} {$index < $count} {incr index} {
      if {[llength $members($index)] >= [lindex $shares $index]} {
        continue
      }
      if {![info exists candidate($index)] || [info exists taken([lindex $candidate($index) 0])]} {
        set candidate($index) [nearest_free bins $size $place([lindex $members($index) end]) $reach]
      }
      if {$pick < 0 || [lindex $candidate($index) 1] < [lindex $candidate($pick) 1]} {
        set pick $index
      }
    }
    if {$pick < 0} {
      error "scan: chain shares leave $left flops without a chain"
    }
    set inst [lindex $candidate($pick) 0]
    lassign $place($inst) x y
    set key [expr {$x / $size}],[expr {$y / $size}]
    set at [lsearch -exact $bins($key) $inst]
    set bins($key) [lreplace $bins($key) $at [expr {$at + 2}]]
    set taken($inst) 1
    lappend members($pick) $inst
    unset candidate($pick)
  }

  set grown {}
  for {set index 0} {$index < $count} {incr index} {
    lappend grown $members($index)
  }
  return $grown
}

# each link longer than the limit is taken out, where that shortens the chain, by reversing the stretch
# between it and another link or the tail; the head stays first
proc untangle {members limit} {
  foreach inst $members {
    set place($inst) [center $inst]
  }
  set last [expr {[llength $members] - 1}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set changed 0
    for {set i 0} {$i < $last} {incr i} {
      set a $place([lindex $members $i])
      set b $place([lindex $members $i+1])
      set link [distance $a $b]
      if {$link <= $limit} {
        continue
      }
      set best_gain [expr {$link - [distance $a $place([lindex $members end])]}]
      set best_j $last
      for {set j 0} {$j < $last} {incr j} {
        if {$j == $i} {
          continue
        }
        set c $place([lindex $members $j])
        set e $place([lindex $members $j+1])
        set gain [expr {$link + [distance $c $e] - [distance $a $c] - [distance $b $e]}]
        if {$gain > $best_gain} {
          set best_gain $gain
          set best_j $j
        }
      }
      if {$best_gain > 0} {
        set from [expr {min($i, $best_j) + 1}]
        set to [expr {max($i, $best_j)}]
        set members [lreplace $members $from $to {*}[lreverse [lrange $members $from $to]]]
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
  }
  return $members
}

proc scan_stitch {chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int($::scan_band_um * $dbu)}]

  # flops by domain
  array set flops {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      set domain [flop_domain $inst]
      if {[lsearch -exact $::scan_domains $domain] < 0} {
        error "scan: [$inst getName] is clocked by $domain, which has no chain"
      }
      lappend flops($domain) $inst
    }
  }

  # chains by domain, so that the longest chain is as short as it can be
  set domains [array names flops]
  if {[llength $domains] > $::scan_chain_count} {
    error "scan: [llength $domains] domains for $::scan_chain_count chains"
  }
  foreach domain $domains {
    set chains($domain) 1
  }
  for {set spare [expr {$::scan_chain_count - [llength $domains]}]} {$spare > 0} {incr spare -1} {
    set longest [lindex $domains 0]
    foreach domain $domains {
      if {double([llength $flops($domain)]) / $chains($domain) > double([llength $flops($longest)]) / $chains($longest)} {
        set longest $domain
      }
    }
    incr chains($longest)
  }

  # pieces of a serpentine in horizontal bands, one for each chain, pair the scan inputs with domains
  set pieces {}
  foreach domain [lsort $domains] {
    set keyed {}
    foreach inst $flops($domain) {
      lassign [center $inst] x y
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
    set total [llength $ordered]
    set start 0
    for {set index 0} {$index < $chains($domain)} {incr index} {
      set end [expr {($total * ($index + 1)) / $chains($domain)}]
      lappend pieces [list $domain [lrange $ordered $start [expr {$end - 1}]]]
      set start $end
    }
  }

  # each scan input goes to the piece with the nearest end
  set inputs {}
  foreach port $::scan_in_ports {
    lappend inputs [list $port [center [pad_of_port $port]]]
  }
  set pairs {}
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    set members [lindex $pieces $index 1]
    set head [center [lindex $members 0]]
    set tail [center [lindex $members end]]
    foreach input $inputs {
      set near [expr {min([distance $head [lindex $input 1]], [distance $tail [lindex $input 1]])}]
      lappend pairs [list $near $index [lindex $input 0]]
    }
  }
  array set scan_in {}
  set used {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair near index port
    if {[info exists scan_in($index)] || [lsearch -exact $used $port] >= 0} {
      continue
    }
    set scan_in($index) $port
    lappend used $port
  }

  # Each chain starts at the flop of its domain nearest its scan-in pad. The function mode bounds the path from
  # the pad to the chain head, which also carries the shift mode's hold padding; a head across the core added a
  # long wire to it (release 3.0: -0.41 ns against a 9 ns bound).
  set heads {}
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    set domain [lindex $pieces $index 0]
    set position [center [pad_of_port $scan_in($index)]]
    set best ""
    foreach inst $flops($domain) {
      if {[lsearch -exact $heads $inst] >= 0 || [first_stage $inst $domain]} {
        continue
      }
      set near [distance [center $inst] $position]
      if {$best eq "" || $near < $best_near} {
        set best $inst
        set best_near $near
      }
    }
    if {$best eq ""} {
      error "scan: no chain head for chain $index in $domain"
    }
    lappend heads $best
    puts "scan: chain $index head [$best getName], [format %.1f [expr {double($best_near) / $dbu}]] um from $scan_in($index)"
  }

  # chains grown from their heads, each as long as its piece
  array set chains_of {}
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    lappend chains_of([lindex $pieces $index 0]) $index
  }
  set long_link [expr {100 * $dbu}]
  foreach domain [lsort [array names chains_of]] {
    set domain_heads {}
    set shares {}
    foreach index $chains_of($domain) {
      lappend domain_heads [lindex $heads $index]
      lappend shares [llength [lindex $pieces $index 1]]
    }
    set grown [grow_chains $flops($domain) $domain_heads $shares $band]
    foreach index $chains_of($domain) members $grown {
      lset pieces $index 1 [untangle $members $long_link]
    }
  }

  # each scan output goes to the nearest chain tail
  foreach port $::scan_out_ports {
    set out_pin($port) [scan_out_pin $port]
  }
  set pairs {}
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    set tail [center [lindex $pieces $index 1 end]]
    foreach port $::scan_out_ports {
      lappend pairs [list [distance $tail [center [$out_pin($port) getInst]]] $index $port]
    }
  }
  array set scan_out {}
  set used {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair near index port
    if {[info exists scan_out($index)] || [lsearch -exact $used $port] >= 0} {
      continue
    }
    set scan_out($index) $port
    lappend used $port
  }

  # stitch
  set out [open $chain_file w]
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    lassign [lindex $pieces $index] domain members

    set last [llength $members]
    while {$last > 0 && [first_stage [lindex $members [expr {$last - 1}]] $domain]} {
      incr last -1
    }
    if {$last == 0} {
      error "scan: chain $index holds only synchronizer first stages"
    }
    set tail [lindex $members [expr {$last - 1}]]
    set members [concat [lreplace $members [expr {$last - 1}] [expr {$last - 1}]] [list $tail]]

    set net [input_pad_net $scan_in($index)]
    set position 0
    foreach inst $members {
      set data [$inst findITerm SCD]
      if {[$data getNet] ne "NULL"} {
        $data disconnect
      }
      $data connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_chain${index}_$position]
        $q connect $net
      }
      incr position
    }
    set pin $out_pin($scan_out($index))
    set tie [$pin getNet]
    $tie setDoNotTouch 0
    [[$tie getFirstOutput] getInst] setDoNotTouch 0
    $pin disconnect
    remove_unloaded $tie
    $pin connect $net

    puts $out "chain $index $domain $scan_in($index) $scan_out($index) [llength $members]"
    foreach inst $members {
      puts $out "  [string map {\\ {}} [$inst getName]]"
    }
    puts "scan: chain $index $domain $scan_in($index) -> $scan_out($index), [llength $members] flops"
  }
  close $out
}
