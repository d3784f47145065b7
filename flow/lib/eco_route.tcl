source $::env(BLOCK_DIR)/setup.tcl

# A scratch session routes the listed nets alone. The router moves the wires of nets that it was not
# asked to route, whatever their wire type, so every other net becomes a special net here, with its
# wiring as special shapes that the router only avoids. The routes are spliced into the edited DEF
# afterwards. The session reads the DEF, since the router stops on a database read from a file.
set results $::env(RESULTS)
set layers $::env(ECO_LAYERS)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $results/edit.def
set block [ord::get_db_block]

set input [open $results/eco_nets.txt r]
set routed {}
while {[gets $input name] >= 0} {
  if {[$block findNet $name] eq "NULL"} {
    error "eco route: no net $name"
  }
  dict set routed $name 1
}
close $input

# held nets
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_nets {}
set held_shapes 0
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "eco route: [$net getName] has a via that the technology does not define"
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "eco route: $held nets held with $held_shapes shapes, [dict size $routed] to route on $layers"

# the routed nets
lassign [split $layers -] bottom top
set_routing_layers -signal $layers
global_route -verbose
detailed_route \
  -bottom_routing_layer $bottom \
  -top_routing_layer $top \
  -output_drc $results/reports/eco_route.drc.rpt \
  -verbose 1
check_antennas -report_file $results/reports/eco_route.antenna.rpt

# no fix may leave a violation, since neither a diode nor an upper layer is at hand
foreach report {eco_route.drc.rpt eco_route.antenna.rpt} {
  if {![file exists $results/reports/$report] || [file size $results/reports/$report] > 0} {
    error "eco route: $report is missing or lists violations"
  }
}
# the held shapes, some of them odd in width, go before the routed nets are written out
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $results/eco_routed.def
