source $::env(BLOCK_DIR)/setup.tcl

# The scratch DEF of the ECO's route holds the wiring of the touched nets alone. Each used spare gets a
# TopMetal2 obstruction around it, which the picture draws in that layer's colour, since a headless
# session cannot highlight.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(RESULTS)/eco_routed.def
set block [ord::get_db_block]
set margin [expr {40 * [$block getDbUnitsPerMicron]}]
set input [open $::env(RESULTS)/eco_spares.txt]
while {[gets $input line] >= 0} {
  if {[string match "#*" $line]} continue
  set box [[$block findInst [lindex $line 0]] getBBox]
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer TopMetal2] \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
close $input

set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Blockages false}
  -display_option {Misc/Instances/Names false}}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -width 1600 -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] {*}$options $::env(PICTURE_OUT)
if {[info exists ::env(PICTURE_AREA)]} {
  save_image -width 1600 -area $::env(PICTURE_AREA) {*}$options [file rootname $::env(PICTURE_OUT)]_zoom.png
}
