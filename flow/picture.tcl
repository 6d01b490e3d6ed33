# Layout picture from a DEF, without the supply nets

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_FILE)
