set floorplan_dir [file dirname [info script]]
source $floorplan_dir/floorplan_settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# views the plan needs
if {[$db findMaster $bond_master] eq "NULL"} {
  error "floorplan: $bond_master is not loaded"
}
if {[llength [get_lib_cells -quiet sg13g2_dfrbpq_1]] == 0} {
  error "floorplan: no cell Liberty loaded, which the regions need to tell flops"
}

set netlist_area 0.0
foreach inst [$block getInsts] {
  if {[$inst isCore]} {
    set master [$inst getMaster]
    set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
puts [format "floorplan: %.0f um2 of cells in the netlist, %.0f um2 planned; die %d um, core %s by %s um" \
  $netlist_area $cell_area $die_size $core_width $core_height]
puts [format "floorplan: %s by %s um banks %s um from the core edge, channels %s um (north, south) and %s um (east, west)" \
  [format_um $bank_length] [format_um $bank_depth] $bank_inset $bank_channel_x $bank_channel_y]

# die, rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $routing_layers

# pad ring
proc pad_instance {block token side supply_pads} {
  if {[dict exists $supply_pads $token]} {
    lassign [dict get $supply_pads $token] master name
    set inst [$block findInst [format $name $side]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "floorplan: no $master for $token on the $side side"
    }
    return $inst
  }
  set port [$block findBTerm $token]
  if {$port eq "NULL"} {
    error "floorplan: no port $token"
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [$iterm getInst]
    }
  }
  error "floorplan: port $token reaches no pad"
}

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $pad_offset

set placed_pads {}
foreach side {west north east south} {
  set slot 0
  foreach token $pad_order($side) {
    set inst [pad_instance $block $token $side $supply_pads]
    place_pad -row IO_[string toupper $side] -location [lindex $pad_starts $slot] [$inst getName]
    lappend placed_pads [$inst getName]
    incr slot
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPad] && [$inst getName] ni $placed_pads} {
    error "floorplan: pad [$inst getName] has no slot"
  }
}

place_corners $io_corner
foreach side {west north east south} {
  place_io_fill -row IO_[string toupper $side] {*}$io_fillers
}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

place_bondpad -bond $bond_master -offset $bond_offset $placed_pads
remove_io_rows

# The bond pad is one stack from Metal2 to TopMetal2. Signal ports take their pin on its Metal5, since
# no signal net may reach above that layer, and the supplies keep theirs on TopMetal2.
set signal_pin_layer [[ord::get_db_tech] findLayer [lindex [split $routing_layers -] end]]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    set boxes {}
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    foreach box $boxes {
      odb::dbBox_create $pin $signal_pin_layer {*}$box
    }
    $pin setPlacementStatus $status
  }
}

# banks
dict for {bank place} $bank_place {
  lassign $place side orient x y
  set name [format $bank_instance $bank]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $bank_master} {
    error "floorplan: no $bank_master named $name"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set outline [$inst getBBox]
  if {[$outline xMin] != round($x * $dbu) || [$outline yMin] != round($y * $dbu)} {
    error "floorplan: $name lands at [$outline xMin] [$outline yMin], not at $x $y"
  }

  set halo [expr {round($bank_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  create_blockage -region [list \
    [expr {double([$outline xMin]) / $dbu - $bank_halo}] [expr {double([$outline yMin]) / $dbu - $bank_halo}] \
    [expr {double([$outline xMax]) / $dbu + $bank_halo}] [expr {double([$outline yMax]) / $dbu + $bank_halo}]]
}
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

source $floorplan_dir/floorplan_regions.tcl
