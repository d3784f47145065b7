# DEF of a saved stage, for the scripts that read a layout as DEF
read_db $::env(RESULTS)/$::env(STAGE).odb
write_def $::env(RESULTS)/$::env(STAGE).def
