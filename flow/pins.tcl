# ==============================================================================
# pins.tcl    Port placement on the west, east and north edges
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Ports by stream and field
# ------------------------------------------------------------------------------

# Every stream bit gets one slot, shared by its input and its output, so the
# two edges carry the same order from north to south.
set field_rank {valid 0 start 1 data 2 dup 3 keep 3}
set slot_keys {}
set west_pins [dict create]
set east_pins [dict create]
set north_pins {}
set unplaced {}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(pt(\d)|cand)_(in|out)_([a-z]+)(?:\[(\d+)\])?$} $name -> stream lane side field bit]} {
    set stream_rank [expr {$lane eq "" ? 4 : $lane}]
    set bit [expr {$bit eq "" ? 0 : $bit}]
    set key [list $stream_rank [dict get $field_rank $field] $bit]
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> side bit]} {
    set key [list 6 0 [expr {-$bit}]]
  } elseif {$name in {rst_n scan_mode scan_en}} {
    set side in
    set key [list 5 [lsearch {rst_n scan_mode scan_en} $name] 0]
  } elseif {[regexp {^(clk|ring_clk|ring_rst_n|ring_in_data\[\d+\]|ring_out_data\[\d+\])$} $name]} {
    lappend north_pins $bterm
    continue
  } else {
    lappend unplaced $name
    continue
  }
  if {$side eq "in"} {
    dict set west_pins $key $bterm
  } else {
    dict set east_pins $key $bterm
  }
  lappend slot_keys $key
}
if {[llength $unplaced] > 0} {
  utl::error FLW 911 "ports with no edge: [join $unplaced { }]"
}

# Data buses run MSB first, so the bit index sorts downwards.
proc slot_order {a b} {
  foreach x $a y $b index {0 1 2} {
    if {$x == $y} {
      continue
    }
    if {$index == 2} {
      return [expr {$x > $y ? -1 : 1}]
    }
    return [expr {$x < $y ? -1 : 1}]
  }
  return 0
}
set slot_keys [lsort -unique -command slot_order $slot_keys]

# ------------------------------------------------------------------------------
# West and east edges
# ------------------------------------------------------------------------------

set slot_pitch [expr {([$core yMax] - [$core yMin]) / double([llength $slot_keys])}]
set slot 0
foreach key $slot_keys {
  set y [expr {([$core yMax] - ($slot + 0.5) * $slot_pitch) / $dbu}]
  if {[dict exists $west_pins $key]} {
    place_pin -pin_name [[dict get $west_pins $key] getName] -layer $::env(PIN_LAYER_SIDES) \
      -location [list [expr {[$die xMin] / double($dbu)}] $y] -force_to_die_boundary
  }
  if {[dict exists $east_pins $key]} {
    place_pin -pin_name [[dict get $east_pins $key] getName] -layer $::env(PIN_LAYER_SIDES) \
      -location [list [expr {[$die xMax] / double($dbu)}] $y] -force_to_die_boundary
  }
  incr slot
}

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------

# Clocks and ring enter through the gap between SRAM columns 1 and 2, beside
# the ring node, with the ring inputs west of the clocks and its outputs east.
set gap_x0 {}
set gap_x1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  if {[regexp {g_lane\\?\[1\\?\]\..*u_way0\.} [$inst getName]]} {
    set gap_x0 [[$inst getBBox] xMax]
  } elseif {[regexp {g_lane\\?\[2\\?\]\..*u_way0\.} [$inst getName]]} {
    set gap_x1 [[$inst getBBox] xMin]
  }
}
if {$gap_x0 eq "" || $gap_x1 eq ""} {
  utl::error FLW 912 "SRAM columns 1 and 2 are not placed"
}

proc north_order {a b} {
  set rank {ring_in_data 0 ring_rst_n 1 ring_clk 2 clk 3 ring_out_data 4}
  regexp {^([a-z_]+)(?:\[(\d+)\])?$} [$a getName] -> name_a bit_a
  regexp {^([a-z_]+)(?:\[(\d+)\])?$} [$b getName] -> name_b bit_b
  set rank_a [dict get $rank $name_a]
  set rank_b [dict get $rank $name_b]
  if {$rank_a != $rank_b} {
    return [expr {$rank_a < $rank_b ? -1 : 1}]
  }
  return [expr {$bit_a > $bit_b ? -1 : ($bit_a < $bit_b ? 1 : 0)}]
}
set north_pins [lsort -command north_order $north_pins]

set margin [expr {5 * $dbu}]
set north_pitch [expr {($gap_x1 - $gap_x0 - 2 * $margin) / double([llength $north_pins])}]
set slot 0
foreach bterm $north_pins {
  set x [expr {($gap_x0 + $margin + ($slot + 0.5) * $north_pitch) / $dbu}]
  place_pin -pin_name [$bterm getName] -layer $::env(PIN_LAYER_NORTH) \
    -location [list $x [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary
  incr slot
}

utl::info FLW 913 "[dict size $west_pins] pins west, [dict size $east_pins] east, [llength $north_pins] north"
