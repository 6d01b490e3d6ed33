# Layout picture from a DEF, with the supply nets only where PICTURE_SUPPLY is 1

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set supply [expr {[info exists ::env(PICTURE_SUPPLY)] && $::env(PICTURE_SUPPLY) eq "1" ? "true" : "false"}]
save_image -width $::env(PICTURE_WIDTH) -display_option "Nets/Power $supply" \
  -display_option "Nets/Ground $supply" $::env(PICTURE_FILE)
