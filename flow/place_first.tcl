# First global placement, which gives the scan stitch its flop locations

source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(SDC_FILE)

global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
