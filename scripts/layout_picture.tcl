# ==============================================================================
# layout_picture.tcl    Picture of a layout from its DEF
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block  [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getBBox] getDY]]

# About 900 pixels high unless a height is given
set pixels 900
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}

# Supply straps hide the cells, so the picture leaves them out.
save_image -resolution [expr {$height / double($pixels)}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_FILE)
