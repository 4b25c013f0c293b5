# openroad -exit scripts/layout_image.tcl, with LEVEL_DEF, LEVEL_LEFS, IMAGE and IMAGE_WIDTH set
foreach lef $::env(LEVEL_LEFS) {
  read_lef $lef
}
read_def $::env(LEVEL_DEF)

# cells, macros and signal wires, without the supply grid
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
