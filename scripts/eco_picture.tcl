# ==============================================================================
# eco_picture.tcl    Close-up of an ECO's cells and nets
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]

# Window around the named cells, whose nets are drawn alone
set margin [ord::microns_to_dbu $::env(PICTURE_MARGIN)]
set boxes {}
foreach name $::env(PICTURE_INSTS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in $::env(PICTURE_DEF)"
  }
  lappend boxes [$inst getBBox]
  select -type Inst -name $name -highlight 0
}
foreach name $::env(PICTURE_NETS) {
  if {[$block findNet $name] eq "NULL"} {
    error "no net $name in $::env(PICTURE_DEF)"
  }
  select -type Net -name $name -highlight 1
}
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]

save_image -area [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}] \
  -resolution 0.05 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_FILE)
