source $::env(BLOCK_DIR)/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set out $::env(RESULTS)/$stage.png
if {[info exists ::env(PICTURE_OUT)]} {
  set out $::env(PICTURE_OUT)
}

read_def $::env(RESULTS)/$stage.def
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $out
