# Row cuts at the macros and well taps

source [file join [file dirname [info script]] load.tcl]

tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(ROW_MIN_WIDTH)

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
