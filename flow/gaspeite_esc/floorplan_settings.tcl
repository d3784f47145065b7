proc snap_up {value step} {
  return [format %.3f [expr {ceil($value / $step - 1e-6) * $step}]]
}

proc snap_down {value step} {
  return [format %.3f [expr {floor($value / $step + 1e-6) * $step}]]
}

proc format_um {value} {
  return [format %.3f $value]
}

# four strips along the sides of a box, each side's without the corner that the next one takes
proc side_strips {x0 y0 x1 y1 depth} {
  return [dict create \
    west [list $x0 $y0 [format_um [expr {$x0 + $depth}]] [format_um [expr {$y1 - $depth}]]] \
    north [list $x0 [format_um [expr {$y1 - $depth}]] [format_um [expr {$x1 - $depth}]] $y1] \
    east [list [format_um [expr {$x1 - $depth}]] [format_um [expr {$y0 + $depth}]] $x1 $y1] \
    south [list [format_um [expr {$x0 + $depth}]] $y0 $x1 [format_um [expr {$y0 + $depth}]]]]
}

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

set chip_name [expr {[info exists ::env(CHIP)] ? $::env(CHIP) : "64k"}]
source [file join [file dirname [info script]] chip_$chip_name.tcl]

# size of a loaded view in um
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: $name is not loaded"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# standard cells
set site_name CoreSite
set site_width 0.48
set row_height 3.78

# banks
lassign [master_size $bank_master] bank_length bank_depth
set bank_count 8
set bank_halo 10.0
set bank_pair_gap [expr {2 * $bank_halo}]
set bank_strip_depth 40.0

# die, from the seal ring inwards
set seal_band 70.0
set bond_band 70.0
set bond_master bondpad_70x70
set bond_offset {5.0 -70.0}
lassign [master_size sg13g2_IOPadIn] pad_width pad_depth
set pads_per_side 24
set core_ring_offset 4.0
set core_ring_width 10.0
set core_ring_spacing 5.0
set core_ring_clearance 7.0
set ring_gap [expr {$core_ring_offset + 2 * $core_ring_width + $core_ring_spacing + $core_ring_clearance}]
set pad_offset [expr {$seal_band + $bond_band}]
if {$die_size * $die_size > $die_area_max} {
  error "floorplan: a die of $die_size um exceeds the area goal of $die_area_max um2"
}
set bank_area [expr {$bank_count * $bank_length * $bank_depth}]
set core_margin [expr {$pad_offset + $pad_depth + $ring_gap}]

# rows sit on multiples of the row height from the die corner
set core_x0 [snap_up $core_margin $site_width]
set core_y0 [snap_up $core_margin $row_height]
set core_x1 [snap_down [expr {$die_size - $core_margin}] $site_width]
set core_y1 [snap_down [expr {$die_size - $core_margin}] $row_height]
set core_width [format_um [expr {$core_x1 - $core_x0}]]
set core_height [format_um [expr {$core_y1 - $core_y0}]]
set utilization [expr {($cell_area + $bank_area) / ($core_width * $core_height)}]

# pads in the middle of equal slots, on the 1 um pad site
# Some of the kit's supply pads break its rules where they abut another pad, so a filler must stay
# between every two pads and between each end pad and its corner.
set pad_row_start [expr {$pad_offset + $pad_depth}]
set pad_row_end [expr {$die_size - $pad_offset - $pad_depth}]
set pad_pitch [expr {double($pad_row_end - $pad_row_start) / $pads_per_side}]
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set io_filler_min [lindex [master_size [lindex $io_fillers end]] 0]
set pad_starts {}
for {set slot 0} {$slot < $pads_per_side} {incr slot} {
  lappend pad_starts [expr {round($pad_row_start + ($slot + 0.5) * $pad_pitch - $pad_width / 2)}]
}
set pad_gaps [list [expr {[lindex $pad_starts 0] - $pad_row_start}]]
foreach left [lrange $pad_starts 0 end-1] right [lrange $pad_starts 1 end] {
  lappend pad_gaps [expr {$right - $left - $pad_width}]
}
lappend pad_gaps [expr {$pad_row_end - [lindex $pad_starts end] - $pad_width}]
set pad_gap_min [tcl::mathfunc::min {*}$pad_gaps]
if {$pad_gap_min < $io_filler_min - 0.001} {
  error "floorplan: $pads_per_side pads of $pad_width um on a side of a $die_size um die leave $pad_gap_min um\
    beside a pad, less than a filler of $io_filler_min um"
}

# capture and launch flops in a strip along the pads; the rest of each port is left to the placer, since
# the band between pads and banks is only as deep as the strip and the halo
set pad_strip_depth 20.0
set pad_strips [side_strips $core_x0 $core_y0 $core_x1 $core_y1 $pad_strip_depth]

# bank ring: insets as deep as the pad strip and halo, pairs a pair gap apart, and the channels take the rest
set bank_inset [snap_up [expr {$pad_strip_depth + $bank_halo}] $row_height]
set bank_span [expr {2 * $bank_inset + 2 * $bank_length + $bank_depth + $bank_pair_gap}]
set bank_channel_x [format_um [expr {$core_width - $bank_span}]]
set bank_channel_y [format_um [expr {$core_height - $bank_span}]]
if {min($bank_channel_x, $bank_channel_y) <= 0} {
  error "floorplan: the banks need $bank_span um across, the core is $core_width by $core_height um"
}
set bank_step [expr {$bank_length + $bank_pair_gap}]

# bank N: side, orientation, lower left corner of the placed outline
set north_y [format_um [expr {$core_y1 - $bank_inset - $bank_depth}]]
set east_x [format_um [expr {$core_x1 - $bank_inset - $bank_depth}]]
set south_y [format_um [expr {$core_y0 + $bank_inset}]]
set west_x [format_um [expr {$core_x0 + $bank_inset}]]
set bank_place [dict create \
  0 [list north R0 [format_um [expr {$core_x0 + $bank_inset}]] $north_y] \
  1 [list north R0 [format_um [expr {$core_x0 + $bank_inset + $bank_step}]] $north_y] \
  2 [list east R270 $east_x [format_um [expr {$core_y1 - $bank_inset - $bank_length}]]] \
  3 [list east R270 $east_x [format_um [expr {$core_y1 - $bank_inset - $bank_length - $bank_step}]]] \
  4 [list south R180 [format_um [expr {$core_x1 - $bank_inset - $bank_length}]] $south_y] \
  5 [list south R180 [format_um [expr {$core_x1 - $bank_inset - $bank_length - $bank_step}]] $south_y] \
  6 [list west R90 $west_x [format_um [expr {$core_y0 + $bank_inset}]]] \
  7 [list west R90 $west_x [format_um [expr {$core_y0 + $bank_inset + $bank_step}]]]]
set bank_instance {u_core.u_bank%d.u_sram.u_macro}
set bank_cells {u_core.u_bank%d.*}

# bank N's register strip, beyond the halo on its pin edge
set bank_reach [expr {$bank_halo + $bank_strip_depth}]
set bank_strips [dict create]
dict for {bank place} $bank_place {
  lassign $place side orient x y
  set x1 [format_um [expr {$x + ($side in {north south} ? $bank_length : $bank_depth)}]]
  set y1 [format_um [expr {$y + ($side in {north south} ? $bank_depth : $bank_length)}]]
  dict set bank_strips $bank [dict get [dict create \
    north [list $x [format_um [expr {$y - $bank_reach}]] $x1 [format_um [expr {$y - $bank_halo}]]] \
    east [list [format_um [expr {$x - $bank_reach}]] $y [format_um [expr {$x - $bank_halo}]] $y1] \
    south [list $x [format_um [expr {$y1 + $bank_halo}]] $x1 [format_um [expr {$y1 + $bank_reach}]]] \
    west [list [format_um [expr {$x1 + $bank_halo}]] $y [format_um [expr {$x1 + $bank_reach}]] $y1]] $side]
}
# Each pair's first bank reaches past the square inside the ring, over the channel of the side before it,
# and the channels are narrower than a strip, so the strips keep inside the ring and a corner of it goes
# to the north or south strip
set ring_x0 [format_um [expr {$west_x + $bank_depth + $bank_halo}]]
set ring_x1 [format_um [expr {$east_x - $bank_halo}]]
set ring_y0 [format_um [expr {$south_y + $bank_depth + $bank_reach}]]
set ring_y1 [format_um [expr {$north_y - $bank_reach}]]
dict for {bank strip} $bank_strips {
  lassign $strip x0 y0 x1 y1
  if {[lindex [dict get $bank_place $bank] 0] in {north south}} {
    dict set bank_strips $bank [list [format_um [expr {max($x0, $ring_x0)}]] $y0 [format_um [expr {min($x1, $ring_x1)}]] $y1]
  } else {
    dict set bank_strips $bank [list $x0 [format_um [expr {max($y0, $ring_y0)}]] $x1 [format_um [expr {min($y1, $ring_y1)}]]]
  }
}

# pads per side from the lower coordinate up, with VDD to IOVSS for that side's supply pads
set pad_order(west) [concat rst_n clk_core \
  [bus_bits p0_rx_data 0 3] IOVSS [bus_bits p0_rx_data 4 7] VSS \
  p0_rx_valid p0_rx_clk VDD [bus_bits p0_rx_data 8 11] IOVDD [bus_bits p0_rx_data 12 15]]
set pad_order(north) [concat spi_cs_n spi_sclk spi_mosi spi_miso \
  [bus_bits p1_rx_data 0 7] VSS p1_rx_valid p1_rx_clk VDD [bus_bits p1_rx_data 8 15]]
set pad_order(east) [concat \
  [bus_bits p1_tx_data 0 3] IOVSS [bus_bits p1_tx_data 4 7] VSS \
  p1_tx_valid p1_tx_clk VDD [bus_bits p1_tx_data 8 11] IOVDD [bus_bits p1_tx_data 12 15] \
  scan_en test_mode]
set pad_order(south) [concat sync_out \
  [bus_bits p0_tx_data 0 3] IOVSS [bus_bits p0_tx_data 4 7] VSS \
  p0_tx_valid p0_tx_clk VDD [bus_bits p0_tx_data 8 11] IOVDD [bus_bits p0_tx_data 12 15] \
  tx_ref_clk]
set supply_pads [dict create \
  VDD {sg13g2_IOPadVdd u_pad_vdd_%s} \
  VSS {sg13g2_IOPadVss u_pad_vss_%s} \
  IOVDD {sg13g2_IOPadIOVdd u_pad_iovdd_%s} \
  IOVSS {sg13g2_IOPadIOVss u_pad_iovss_%s}]
set io_corner sg13g2_Corner

# routing
set routing_layers Metal1-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 60.0
set strap_offset 20.0
set bank_strap_width 4.0
set bank_strap_pitch 40.0
set bank_strap_offset 10.0
set bank_grid_halo 4.0
