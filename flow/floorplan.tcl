# ==============================================================================
# floorplan.tcl    SRAM columns, cut rows, blockages and pins
# ==============================================================================

# The floorplan step resizes cells after this hook without reading the
# barred cells itself, so they are barred here
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$tech getManufacturingGrid]

set core   [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# ------------------------------------------------------------------------------
# SRAM instances by lane and way
# ------------------------------------------------------------------------------

set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
if {$master eq "NULL"} {
  utl::error FLW 901 "SRAM master $::env(SRAM_MASTER) is not loaded"
}
set sram_w [$master getWidth]
set sram_h [$master getHeight]

set srams [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_lane\\?\[(\d+)\\?\]\..*u_way([01])\.} $name -> lane way]} {
    utl::error FLW 902 "SRAM $name has no lane and way in its name"
  }
  if {[dict exists $srams $lane,$way]} {
    utl::error FLW 903 "two SRAMs for lane $lane way $way"
  }
  dict set srams $lane,$way $inst
}
set lanes 4
if {[dict size $srams] != 2 * $lanes} {
  utl::error FLW 904 "found [dict size $srams] SRAMs, expected [expr {2 * $lanes}]"
}

# ------------------------------------------------------------------------------
# Column and row positions
# ------------------------------------------------------------------------------

# Columns are centred in the core, so the west and east ends get equal room
# for the input and output registers.
set gap    [expr {round($::env(SRAM_COLUMN_GAP) * $dbu)}]
set pitch  [expr {$sram_w + $gap}]
set span   [expr {$lanes * $sram_w + ($lanes - 1) * $gap}]
set west   [expr {$core_x0 + ($core_x1 - $core_x0 - $span) / 2}]
set west   [expr {$west / $grid * $grid}]
if {$west - $core_x0 < 0} {
  utl::error FLW 905 "the core is [expr {($core_x1 - $core_x0) / double($dbu)}] um wide, the SRAM columns need [expr {$span / double($dbu)}] um"
}

# Flush with the core edges: way 0 north, mirrored so that its port-1 data
# faces the street, and way 1 south.
set north_y [expr {$core_y1 - $sram_h}]
set south_y $core_y0
set street  [expr {($north_y - ($south_y + $sram_h)) / double($dbu)}]

# SRAM columns route cleanly with their tops just above a 6.9 um global
# routing line, and overflow at their edges with tops 2.5 um or more above one.
set step [expr {round($::env(SRAM_GRID_STEP) * $dbu)}]
lassign $::env(SRAM_TOP_WINDOW) low high
foreach top [list [expr {$north_y + $sram_h}] [expr {$south_y + $sram_h}]] {
  set above [expr {($top % $step) / double($dbu)}]
  if {$above < $low || $above > $high} {
    utl::error FLW 906 "an SRAM top edge lies $above um above a $::env(SRAM_GRID_STEP) um line, outside $low to $high um: move CORE_AREA"
  }
}

dict for {key inst} $srams {
  lassign [split $key ,] lane way
  set x [expr {$west + $lane * $pitch}]
  if {$way == 0} {
    $inst setOrient MX
    $inst setLocation $x $north_y
  } else {
    $inst setOrient R0
    $inst setLocation $x $south_y
  }
  $inst setPlacementStatus FIRM
}
utl::info FLW 907 "SRAM columns at x = [expr {$west / double($dbu)}] um, pitch [expr {$pitch / double($dbu)}] um, street [format %.2f $street] um high"

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# The halo in x fills the gaps between columns and leaves a channel of the
# same width at the west and east ends for the SRAMs' side pins. Rows only
# remain in the street and at both ends, where the logic sits. A piece of row
# under 14 um would get no tap, so none is kept.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set shortest_row 14
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $shortest_row

# ------------------------------------------------------------------------------
# Blockages
# ------------------------------------------------------------------------------

# Soft blockages in front of each gap keep the placer from packing logic at
# the mouths, where the side-pin, clock and ring nets enter the street.
# Buffers may still be legalised there.
set mouth [expr {round($::env(GAP_MOUTH_DEPTH) * $dbu)}]
set street_y0 [expr {$south_y + $sram_h}]
set street_y1 $north_y
for {set column 1} {$column < $lanes} {incr column} {
  set x0 [expr {$west + $column * $pitch - $gap}]
  set x1 [expr {$west + $column * $pitch}]
  foreach {y0 y1} [list $street_y0 [expr {$street_y0 + $mouth}] [expr {$street_y1 - $mouth}] $street_y1] {
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]
