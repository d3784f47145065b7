source $::env(BLOCK_DIR)/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(RESULTS)/place.def

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(RESULTS)/place.png
