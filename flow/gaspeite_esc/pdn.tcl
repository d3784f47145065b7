set pdn_dir [file dirname [info script]]
source $pdn_dir/floorplan_settings.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring, rails and straps
define_pdn_grid -name core_grid -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $core_ring_width -spacings $core_ring_spacing -core_offsets $core_ring_offset \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# north and south banks, Metal5 across their upright stripes
define_pdn_grid -macro -name bank_upright -cells $bank_master -orient {R0 R180 MX MY} \
  -voltage_domains CORE -halo $bank_grid_halo -grid_over_boundary
add_pdn_stripe -grid bank_upright -layer Metal5 -width $bank_strap_width \
  -pitch $bank_strap_pitch -offset $bank_strap_offset
add_pdn_connect -grid bank_upright -layers {Metal4 Metal5}
add_pdn_connect -grid bank_upright -layers {Metal5 TopMetal1}

# east and west banks lie turned, so TopMetal1 crosses their stripes
define_pdn_grid -macro -name bank_turned -cells $bank_master -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE -halo $bank_grid_halo -grid_over_boundary
add_pdn_stripe -grid bank_turned -layer TopMetal1 -width $bank_strap_width \
  -pitch $bank_strap_pitch -offset $bank_strap_offset
add_pdn_connect -grid bank_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid bank_turned -layers {TopMetal1 TopMetal2}

pdngen

source $pdn_dir/pdn_pads.tcl
