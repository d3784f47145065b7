source $::env(FLOW_LIB)/load.tcl
source $::env(BLOCK_DIR)/spares.tcl

load_stage gplace
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# rows by height, in um
set first_row [lindex [$block getRows] 0]
set site_width [expr {[[$first_row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$first_row getSite] getHeight] / double($dbu)}]
array set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [format %.3f [expr {[$box yMin] / double($dbu)}]]
  lappend segments($key) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [$row getOrient]]
}
set row_ys [lsort -real [array names segments]]

set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

# row points every sample step, for the distance to the nearest cluster
set samples {}
foreach y $row_ys {
  foreach segment $segments($y) {
    lassign $segment x0 x1
    for {set x [expr {$x0 + $spare_sample_step / 2}]} {$x < $x1} {set x [expr {$x + $spare_sample_step}]} {
      lappend samples [list $x [expr {$y + $row_height / 2}]]
    }
  }
}

# nearest row point: its distance and place
proc nearest_row_point {x y} {
  set best {1e9 0 0}
  foreach row_y $::row_ys {
    set centre [expr {$row_y + $::row_height / 2}]
    set dy [expr {abs($centre - $y)}]
    if {$dy >= [lindex $best 0]} continue
    foreach segment $::segments($row_y) {
      lassign $segment x0 x1
      set near [expr {min(max($x, $x0), $x1)}]
      set distance [expr {hypot($near - $x, $dy)}]
      if {$distance < [lindex $best 0]} {
        set best [list $distance $near $centre]
      }
    }
  }
  return $best
}

# segment of a row nearest to x
proc nearest_segment {row_y x} {
  set best ""
  foreach segment $::segments($row_y) {
    lassign $segment x0 x1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    if {$best eq "" || $dx < $best_dx} {
      set best $segment
      set best_dx $dx
    }
  }
  return $best
}

proc is_free {x0 x1 row_y} {
  set y1 [expr {$row_y + $::row_height}]
  foreach interval [expr {[info exists ::occupied($row_y)] ? $::occupied($row_y) : {}}] {
    if {$x0 < [lindex $interval 1] && $x1 > [lindex $interval 0]} {
      return 0
    }
  }
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $row_y < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# lower-left corner of a free stack of rows near a point: the row index and x
proc find_anchor {x y width count} {
  set order {}
  for {set index 0} {$index + $count <= [llength $::row_ys]} {incr index} {
    set centre [expr {[lindex $::row_ys $index] + $count * $::row_height / 2}]
    lappend order [list [expr {abs($centre - $y)}] $index]
  }
  foreach entry [lrange [lsort -real -index 0 $order] 0 60] {
    set index [lindex $entry 1]
    set base [lindex $::row_ys $index]
    if {abs([lindex $::row_ys [expr {$index + $count - 1}]] - $base - ($count - 1) * $::row_height) > 0.01} continue
    set low -1e9
    set high 1e9
    foreach row_y [lrange $::row_ys $index [expr {$index + $count - 1}]] {
      lassign [nearest_segment $row_y $x] x0 x1
      set low [expr {max($low, $x0)}]
      set high [expr {min($high, $x1)}]
    }
    if {$high - $low < $width} continue
    set start [expr {min(max($x - $width / 2, $low), $high - $width)}]
    foreach shift {0 1 -1 2 -2 3 -3} {
      set left [expr {$start + $shift * ($width + $::site_width)}]
      set left [expr {$::core_x0 + ceil(($left - $::core_x0) / $::site_width - 1e-6) * $::site_width}]
      if {$left < $low - 1e-6 || $left + $width > $high + 1e-6} continue
      set free 1
      foreach row_y [lrange $::row_ys $index [expr {$index + $count - 1}]] {
        if {![is_free $left [expr {$left + $width}] $row_y]} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $index $left]
      }
    }
  }

  # The rows next to the point are too short for a cluster, as in a channel narrower than a cluster
  # and its halos, so the cluster goes to the nearest stack of rows anywhere that can hold it.
  set candidates {}
  for {set index 0} {$index + $count <= [llength $::row_ys]} {incr index} {
    set base [lindex $::row_ys $index]
    if {abs([lindex $::row_ys [expr {$index + $count - 1}]] - $base - ($count - 1) * $::row_height) > 0.01} continue
    foreach segment $::segments($base) {
      set low [lindex $segment 0]
      set high [lindex $segment 1]
      foreach row_y [lrange $::row_ys [expr {$index + 1}] [expr {$index + $count - 1}]] {
        set overlap {}
        foreach other $::segments($row_y) {
          lassign $other x0 x1
          if {$x0 < $high && $x1 > $low} {
            set overlap [list [expr {max($low, $x0)}] [expr {min($high, $x1)}]]
            break
          }
        }
        if {$overlap eq {}} {
          set high $low
          break
        }
        lassign $overlap low high
      }
      if {$high - $low < $width} continue
      set start [expr {min(max($x - $width / 2, $low), $high - $width)}]
      set centre_y [expr {$base + $count * $::row_height / 2}]
      lappend candidates [list [expr {hypot($start + $width / 2 - $x, $centre_y - $y)}] $index $low $high $start]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance index low high start
    foreach shift {0 1 -1 2 -2 3 -3} {
      set left [expr {$start + $shift * ($width + $::site_width)}]
      set left [expr {$::core_x0 + ceil(($left - $::core_x0) / $::site_width - 1e-6) * $::site_width}]
      if {$left < $low - 1e-6 || $left + $width > $high + 1e-6} continue
      set free 1
      foreach row_y [lrange $::row_ys $index [expr {$index + $count - 1}]] {
        if {![is_free $left [expr {$left + $width}] $row_y]} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $index $left]
      }
    }
  }
  error "spares: no free rows for a cluster near ([format %.1f $x], [format %.1f $y])"
}

# cells of one cluster: the mix and its tie cells
set master_of [dict create {*}$spare_masters]
set loads {low 0 high 0}
foreach kind $spare_mix {
  set master [$db findMaster [dict get $master_of $kind]]
  if {$master eq "NULL"} {
    error "spares: no master [dict get $master_of $kind]"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      set high [expr {[dict exists $spare_high_inputs $kind] && [$mterm getName] in [dict get $spare_high_inputs $kind]}]
      dict incr loads [expr {$high ? "high" : "low"}]
    }
  }
}
set cluster_cells $spare_mix
for {set tie 0} {$tie < ceil([dict get $loads low] / double($spare_tie_loads))} {incr tie} {
  lappend cluster_cells tielo
}
for {set tie 0} {$tie < ceil([dict get $loads high] / double($spare_tie_loads))} {incr tie} {
  lappend cluster_cells tiehi
}

proc cell_width {kind} {
  expr {[[$::db findMaster [dict get $::master_of $kind]] getWidth] / double($::dbu)}
}

# cluster rows: the flop alone, the rest packed up to the row width
set cluster_rows [list [list [lindex $cluster_cells 0]]]
set current {}
set used 0
foreach kind [lrange $cluster_cells 1 end] {
  set width [cell_width $kind]
  if {[llength $current] > 0 && $used + $width > $spare_row_width + 1e-6} {
    lappend cluster_rows $current
    set current {}
    set used 0
  }
  lappend current $kind
  set used [expr {$used + $width}]
}
lappend cluster_rows $current
set cluster_width 0
foreach cells $cluster_rows {
  set cluster_width [expr {max($cluster_width, [tcl::mathop::+ {*}[lmap kind $cells {cell_width $kind}]])}]
}
puts "spares: cluster of [llength $cluster_cells] cells in [llength $cluster_rows] rows, [format %.2f $cluster_width] um wide"

# regions whose group a spare inside them joins
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}

proc join_region {inst} {
  set box [$inst getBBox]
  foreach entry $::region_boxes {
    lassign $entry x0 y0 x1 y1 group
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      $group addInst $inst
      return
    }
  }
}

set clusters {}
set listing {}

proc make_cluster {x y} {
  set number [llength $::clusters]
  set name [format spare_%03d $number]
  lassign [find_anchor $x $y $::cluster_width [llength $::cluster_rows]] index left

  # cells, row by row from the anchor
  set cells {}
  array set serial {}
  for {set row 0} {$row < [llength $::cluster_rows]} {incr row} {
    set row_y [lindex $::row_ys [expr {$index + $row}]]
    set orient [lindex [nearest_segment $row_y $left] 2]
    set cursor $left
    foreach kind [lindex $::cluster_rows $row] {
      set master [$::db findMaster [dict get $::master_of $kind]]
      set serial($kind) [expr {[info exists serial($kind)] ? $serial($kind) + 1 : 0}]
      set inst [odb::dbInst_create $::block $master ${name}_${kind}_$serial($kind)]
      $inst setOrient $orient
      $inst setLocation [expr {round($cursor * $::dbu)}] [expr {round($row_y * $::dbu)}]
      $inst setPlacementStatus FIRM
      join_region $inst
      lappend cells [list $kind $inst]
      set cursor [expr {$cursor + [cell_width $kind]}]
    }
    lappend ::occupied($row_y) [list $left [expr {$left + $::cluster_width}]]
  }

  # tie nets of at most the tie load each
  set ties(low) {}
  set ties(high) {}
  foreach entry $cells {
    lassign $entry kind inst
    if {$kind eq "tielo"} { lappend ties(low) $inst }
    if {$kind eq "tiehi"} { lappend ties(high) $inst }
  }
  array set net_of {}
  array set net_loads {}
  foreach value {low high} {
    set count 0
    foreach tie $ties($value) {
      set net [odb::dbNet_create $::block ${name}_[expr {$value eq "low" ? "lo" : "hi"}]_$count]
      [$tie findITerm [expr {$value eq "low" ? "L_LO" : "L_HI"}]] connect $net
      $tie setDoNotTouch 1
      lappend net_of($value) $net
      incr count
    }
    set net_loads($value) 0
  }
  foreach entry $cells {
    lassign $entry kind inst
    if {$kind in {tielo tiehi}} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      set high [expr {[dict exists $::spare_high_inputs $kind] && [$mterm getName] in [dict get $::spare_high_inputs $kind]}]
      set value [expr {$high ? "high" : "low"}]
      set net [lindex $net_of($value) [expr {$net_loads($value) / $::spare_tie_loads}]]
      $iterm connect $net
      incr net_loads($value)
    }
    # the tree builder stops at a flop it may not touch, so only the gates are kept by attribute
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  foreach value {low high} {
    foreach net $net_of($value) {
      $net setDoNotTouch 1
    }
  }

  foreach entry $cells {
    lassign $entry kind inst
    set box [$inst getBBox]
    lappend ::listing [format "%s %s %s %s %.3f %.3f" $name $kind [[$inst getMaster] getName] [$inst getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  set centre [list [expr {$left + $::cluster_width / 2}] \
    [expr {[lindex $::row_ys $index] + [llength $::cluster_rows] * $::row_height / 2}]]
  lappend ::clusters $centre
  return $centre
}

proc near_cluster {x y limit} {
  foreach centre $::clusters {
    if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) < $limit} {
      return 1
    }
  }
  return 0
}

# pad strips, clockwise from the south-west corner
set inset $spare_strip_inset
set corners [list \
  [list [expr {$core_x0 + $inset}] [expr {$core_y0 + $inset}]] \
  [list [expr {$core_x0 + $inset}] [expr {$core_y1 - $inset}]] \
  [list [expr {$core_x1 - $inset}] [expr {$core_y1 - $inset}]] \
  [list [expr {$core_x1 - $inset}] [expr {$core_y0 + $inset}]]]
for {set side 0} {$side < 4} {incr side} {
  lassign [lindex $corners $side] xa ya
  lassign [lindex $corners [expr {($side + 1) % 4}]] xb yb
  set steps [expr {int(ceil(hypot($xb - $xa, $yb - $ya) / $spare_strip_pitch))}]
  for {set step 0} {$step < $steps} {incr step} {
    set t [expr {double($step) / $steps}]
    make_cluster [expr {$xa + $t * ($xb - $xa)}] [expr {$ya + $t * ($yb - $ya)}]
  }
}
set strip_count [llength $clusters]

# triangular lattice over the core
proc lattice {offset_x offset_y keep} {
  set dy [expr {$::spare_pitch * sqrt(3) / 2}]
  for {set line 0} {$::core_y0 + ($line + 0.5) * $dy + $offset_y < $::core_y1} {incr line} {
    set y [expr {$::core_y0 + ($line + 0.5) * $dy + $offset_y}]
    set x [expr {$::core_x0 + $::spare_pitch / 4 + ($line % 2) * $::spare_pitch / 2 + $offset_x}]
    for {} {$x < $::core_x1} {set x [expr {$x + $::spare_pitch}]} {
      if {![{*}$keep $x $y]} continue
      lassign [nearest_row_point $x $y] distance row_x row_y
      if {$distance > $::spare_pitch / 3 || [near_cluster $row_x $row_y [expr {$::spare_pitch / 2}]]} continue
      make_cluster $row_x $row_y
    }
  }
}
proc anywhere {x y} { return 1 }
lattice 0 0 anywhere
set lattice_count [expr {[llength $clusters] - $strip_count}]

# the offset lattice over the likely units, from their cells' spread after global placement
proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}
set unit_boxes {}
foreach unit $spare_dense_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match "${unit}.*" [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength $xs] == 0} {
    error "spares: unit $unit has no cells"
  }
  set unit_box [list [percentile $xs 0.1] [percentile $ys 0.1] [percentile $xs 0.9] [percentile $ys 0.9]]
  lappend unit_boxes $unit_box
  puts "spares: $unit spreads over [lmap value $unit_box {format %.0f $value}] um"
}
proc in_units {x y} {
  foreach box $::unit_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set dense_before [llength $clusters]
lattice [expr {$spare_pitch / 2}] [expr {$spare_pitch * sqrt(3) / 6}] in_units
set dense_count [expr {[llength $clusters] - $dense_before}]

# clusters for the row points still out of reach
proc sample_distances {} {
  set distances {}
  foreach sample $::samples {
    lassign $sample x y
    set best 1e9
    foreach centre $::clusters {
      set best [expr {min($best, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    lappend distances $best
  }
  return $distances
}
set distances [sample_distances]
set fill_count 0
set beyond {}
while 1 {
  set worst -1
  set worst_index -1
  set index 0
  foreach distance $distances {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $spare_fill_radius} break
  lassign [lindex $samples $worst_index] x y

  # a row point whose nearest room for a cluster lies beyond the radius keeps its distance
  lassign [find_anchor $x $y $cluster_width [llength $cluster_rows]] anchor_index anchor_left
  set anchor_x [expr {$anchor_left + $cluster_width / 2}]
  set anchor_y [expr {[lindex $row_ys $anchor_index] + [llength $cluster_rows] * $row_height / 2}]
  if {hypot($anchor_x - $x, $anchor_y - $y) > $spare_fill_radius} {
    lappend beyond [list $x $y $worst]
    lset distances $worst_index -1
    continue
  }
  lassign [make_cluster $x $y] cx cy
  incr fill_count
  set index 0
  foreach sample $samples {
    lassign $sample sx sy
    lset distances $index [expr {min([lindex $distances $index], hypot($cx - $sx, $cy - $sy))}]
    incr index
  }
}
foreach point $beyond {
  lassign $point x y
  set distance 1e9
  foreach centre $clusters {
    set distance [expr {min($distance, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
  }
  set worst [expr {max($worst, $distance)}]
  puts [format "spares: row point (%.1f, %.1f) stays %.1f um from a cluster centre, no room for a cluster within %.0f um" \
    $x $y $distance $spare_fill_radius]
}
puts [format "spares: %d clusters (%d in the pad strips, %d on the lattice, %d over the likely units, %d to fill), %d cells, farthest row point %.1f um from a cluster centre" \
  [llength $clusters] $strip_count $lattice_count $dense_count $fill_count [llength $listing] $worst]

global_connect

# every spare input on a tie
set floating 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      puts "spares: [$inst getName] [$mterm getName] is not tied"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "spares: $floating inputs without a tie"
}

set output [open $results/spares.txt w]
puts $output "# cluster kind master instance x_um y_um"
puts $output [join $listing \n]
close $output

save_stage spares 1
