# ==============================================================================
# layout_picture.tcl    Picture of a layout from its DEF
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block  [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getBBox] getDY]]

# Supply straps hide the cells, so the picture leaves them out.
save_image -resolution [expr {$height / 900.0}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_FILE)
