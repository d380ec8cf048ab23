# Layout picture from a DEF
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells and pins only: the grid's straps would cover the placement
set width 2400
if { [info exists ::env(LAYOUT_IMAGE_WIDTH)] } {
  set width $::env(LAYOUT_IMAGE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/*  false} \
  $::env(LAYOUT_IMAGE)
