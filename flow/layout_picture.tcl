# Layout picture from a DEF: macros, placed cells and pins, without wires, grid or fill

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells are drawn as outlines without their pins, and fill and tap cells are left out, so the
# gaps in the rows show where placement left room.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {{Shape Types/Routing/*} false} \
  -display_option {{Shape Types/Special Routing/*} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Blockages/*} false} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Misc/Instances/Pins} false} \
  -display_option {{Misc/Instances/Blockages} false} \
  $::env(PICTURE_FILE)
