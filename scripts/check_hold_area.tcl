# ==============================================================================
# check_hold_area.tcl    Hold buffer area against the cell area
# ==============================================================================

foreach name {HOLD_DEF HOLD_LEFS HOLD_MAX_PCT HOLD_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL hold-area: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(HOLD_DEF) $::env(HOLD_LEFS)] {
  if {![file readable $path]} {
    puts "FAIL hold-area: missing $path"
    exit 1
  }
}
set limit   $::env(HOLD_MAX_PCT)
set pattern "^$::env(HOLD_PREFIX)\[0-9\]+\$"

foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

# Cell area leaves out macros, fill, decap and taps. Hold repair names each
# buffer it inserts with the prefix and a number, and setup repair uses
# other names.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}
      || [regexp {__(decap|fill|tap)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_g* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
  if {[regexp $pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area == 0.0} {
  puts "FAIL hold-area: no standard cell in [file tail $::env(HOLD_DEF)]"
  exit 1
}

dict for {master count} $hold_masters {
  puts [format "  %6d  %s" $count $master]
}

set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%.2f%% of %.0f um2 of cells (%.0f um2 of spares among them) in %d hold buffers (%.0f um2)" \
  $share $cell_area $spare_area $hold_count $hold_area]
if {$share >= $limit} {
  puts "FAIL hold-area: $figure, limit under $limit%"
  exit 1
}
puts "PASS hold-area: $figure, limit under $limit%"
