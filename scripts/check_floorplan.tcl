# ==============================================================================
# check_floorplan.tcl    Placed layout against floorplan and scan targets
# ==============================================================================

# Targets
set utilization_target   45.0
set utilization_margin   5.0
set routing_bottom       met1
set routing_top          met4
set sram_count           8
set chain_spread         0.10
set core_width_um        3616.0
set core_height_um       1808.0
set core_size_margin     0.5
set aspect_target        2.0
set aspect_margin        5.0
set order_slack_um       10.0
set output_register_um   200.0

set failures 0

proc result {check ok message} {
  if {$ok} {
    puts "PASS $check: $message"
  } else {
    puts "FAIL $check: $message"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    puts "check_floorplan: $::failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set missing {}
foreach name {CHECK_DEF CHECK_LEFS CHECK_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing $name
  }
}
if {[llength $missing] == 0} {
  foreach path [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_SETTINGS)] {
    if {![file readable $path]} {
      lappend missing $path
    }
  }
}
if {[llength $missing] > 0} {
  result inputs 0 "missing [join $missing {, }]"
  finish
}

set settings [dict create]
set channel [open $::env(CHECK_SETTINGS) r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^([A-Z_]+): (.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $channel
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORE_AREA MACRO_PLACE_HALO SRAM_MASTER
              SRAM_COLUMN_GAP SCAN_CHAINS SCAN_COLUMN_WIDTH} {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  result inputs 0 "settings lack [join $missing {, }]"
  finish
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
lassign [lmap value [dict get $settings CORE_AREA] {expr {round($value * $dbu)}}] core_x0 core_y0 core_x1 core_y1
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
result inputs 1 "[file tail $::env(CHECK_DEF)], [llength [$block getInsts]] instances"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set bottom_level [[$tech findLayer $routing_bottom] getRoutingLevel]
set top_level    [[$tech findLayer $routing_top] getRoutingLevel]

set low  [dict get $settings MIN_ROUTING_LAYER]
set high [dict get $settings MAX_ROUTING_LAYER]
result layers [expr {$low eq $routing_bottom && $high eq $routing_top}] \
  "signal routing set to $low to $high, target $routing_bottom to $routing_top"

proc layer_allowed {layer} {
  set level [$layer getRoutingLevel]
  expr {[$layer getType] ne "ROUTING" || ($level >= $::bottom_level && $level <= $::top_level)}
}

set outside {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {![layer_allowed [$box getTechLayer]]} {
        lappend outside "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  incr wired
  $walker begin [$net getWire]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set layer [odb::dbWirePathShape_layer_get $shape]
      if {$layer ne "NULL" && ![layer_allowed $layer]} {
        lappend outside "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
result layers [expr {[llength $outside] == 0}] \
  "[llength $outside] pins or wired nets outside $routing_bottom to $routing_top ($wired nets wired)[expr {[llength $outside] ? ": [lrange $outside 0 4]" : ""}]"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The rows span the core, since they are cut only around the SRAMs, so the
# core is read from the layout and compared with the flow's setting.
set rows [$block getRows]
set row_x0 [[[lindex $rows 0] getBBox] xMin]
set row_y0 [[[lindex $rows 0] getBBox] yMin]
set row_x1 [[[lindex $rows 0] getBBox] xMax]
set row_y1 [[[lindex $rows 0] getBBox] yMax]
foreach row $rows {
  set box [$row getBBox]
  set row_x0 [expr {min($row_x0, [$box xMin])}]
  set row_y0 [expr {min($row_y0, [$box yMin])}]
  set row_x1 [expr {max($row_x1, [$box xMax])}]
  set row_y1 [expr {max($row_y1, [$box yMax])}]
}
result core [expr {$row_x0 == $core_x0 && $row_y0 == $core_y0 && $row_x1 == $core_x1 && $row_y1 == $core_y1}] \
  "rows span ([um $row_x0], [um $row_y0]) to ([um $row_x1], [um $row_y1]), CORE_AREA [dict get $settings CORE_AREA]"

set core_width  [expr {($row_x1 - $row_x0) / double($dbu)}]
set core_height [expr {($row_y1 - $row_y0) / double($dbu)}]
set width_off   [expr {100.0 * ($core_width - $core_width_um) / $core_width_um}]
set height_off  [expr {100.0 * ($core_height - $core_height_um) / $core_height_um}]
result core-size [expr {abs($width_off) <= $core_size_margin && abs($height_off) <= $core_size_margin}] \
  "[format %.2f $core_width] x [format %.2f $core_height] um, frozen $core_width_um x $core_height_um +- $core_size_margin%\
   ([format %+.2f $width_off]%, [format %+.2f $height_off]%)"

set aspect [expr {$core_width / $core_height}]
set aspect_off [expr {100.0 * ($aspect - $aspect_target) / $aspect_target}]
result aspect [expr {abs($aspect_off) <= $aspect_margin}] \
  "core width over height [format %.3f $aspect], target $aspect_target +- $aspect_margin%"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set used 0
set cells {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    if {[$master getName] eq [dict get $settings SRAM_MASTER]} {
      lappend srams $inst
    }
  } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
    lappend cells $inst
  } else {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double($row_x1 - $row_x0) * ($row_y1 - $row_y0)}]
set utilization [expr {100.0 * $used / $core_area}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
  "[format %.1f $utilization]% of the core, target $utilization_target +- $utilization_margin%"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set by_lane [dict create]
set bad {}
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {g_lane\\?\[(\d+)\\?\]\..*u_way([01])\.} $name -> lane way]} {
    lappend bad "$name has no lane and way"
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$way == 0} {
    if {$orient ne "MX"} {
      lappend bad "$name is $orient, not MX (FS)"
    }
    if {[$box yMax] != $core_y1} {
      lappend bad "$name top at [um [$box yMax]], not flush with the core at [um $core_y1]"
    }
  } else {
    if {$orient ne "R0"} {
      lappend bad "$name is $orient, not R0 (N)"
    }
    if {[$box yMin] != $core_y0} {
      lappend bad "$name bottom at [um [$box yMin]], not flush with the core at [um $core_y0]"
    }
  }
  dict set by_lane $lane $way [$box xMin]
}
if {[llength $srams] != $sram_count} {
  lappend bad "[llength $srams] SRAMs, expected $sram_count"
}

# Lane k is column k from the west, and the columns stand one gap apart.
set gap [expr {round([dict get $settings SRAM_COLUMN_GAP] * $dbu)}]
set sram_w [expr {[llength $srams] ? [[[lindex $srams 0] getMaster] getWidth] : 0}]
set previous {}
foreach lane [lsort -integer [dict keys $by_lane]] {
  set ways [dict get $by_lane $lane]
  if {[dict size $ways] != 2 || [dict get $ways 0] != [dict get $ways 1]} {
    lappend bad "lane $lane ways not in one column"
    continue
  }
  set x [dict get $ways 0]
  if {$previous ne "" && $x - ($previous + $sram_w) != $gap} {
    lappend bad "lane $lane stands [um [expr {$x - $previous - $sram_w}]] um east of lane [expr {$lane - 1}], not [um $gap]"
  }
  set previous $x
}
result macros [expr {[llength $bad] == 0}] \
  "[llength $srams] SRAMs[expr {[llength $bad] ? ": [join [lrange $bad 0 4] {; }]" : ", columns by lane, north MX, south R0"}]"

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Halos around each SRAM, the gaps between columns, and the channels outside
# the core hold no standard cell.
set zones {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend zones [list "halo of [$inst getName]" \
    [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach west $srams {
  foreach east $srams {
    set a [$west getBBox]
    set b [$east getBBox]
    if {[$a xMax] < [$b xMin] && [$a yMin] == [$b yMin]} {
      lappend zones [list "gap east of [$west getName]" [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
    }
  }
}

set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    lappend intruders "[$inst getName] outside the core"
    continue
  }
  foreach zone $zones {
    if {[overlaps $box {*}[lrange $zone 1 4]]} {
      lappend intruders "[$inst getName] in [lindex $zone 0]"
      break
    }
  }
}
result keep-outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] of [llength $cells] cells in channels, gaps or halos[expr {[llength $intruders] ? ": [join [lrange $intruders 0 2] {; }]" : ""}]"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set gap_x0 {}
set gap_x1 {}
foreach inst $srams {
  if {[regexp {g_lane\\?\[1\\?\]\..*u_way0\.} [$inst getName]]} {
    set gap_x0 [[$inst getBBox] xMax]
  } elseif {[regexp {g_lane\\?\[2\\?\]\..*u_way0\.} [$inst getName]]} {
    set gap_x1 [[$inst getBBox] xMin]
  }
}

set misplaced {}
set west_keys {}
set east_keys {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }

  if {[regexp {^(clk|ring_clk|ring_rst_n|ring_in_data\[\d+\]|ring_out_data\[\d+\])$} $name]} {
    set want north
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set want west
  } else {
    set want east
  }
  if {$edge ne $want} {
    lappend misplaced "$name on the $edge edge, not $want"
    continue
  }
  if {$want eq "north" && ($gap_x0 eq "" || $x <= $gap_x0 || $x >= $gap_x1)} {
    lappend misplaced "$name outside the gap between SRAM columns 1 and 2"
  }

  # One key for an input bit and its output bit
  set key ""
  if {[regexp {^(pt\d|cand)_(?:in|out)_([a-z]+(?:\[\d+\])?)$} $name -> stream field]} {
    set key "$stream $field"
  } elseif {[regexp {^scan_(?:in|out)(\[\d+\])$} $name -> bit]} {
    set key "scan $bit"
  }
  if {$key ne "" && $want eq "west"} {
    lappend west_keys [list $y $key]
  } elseif {$key ne "" && $want eq "east"} {
    lappend east_keys [list $y $key]
  }
}
result pin-sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] ports off their edge[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {; }]" : ""}]"

# Both edges in the same order from north to south, streams pt0 to pt3 then cand
set west_order [lmap entry [lsort -integer -decreasing -index 0 $west_keys] {lindex $entry 1}]
set east_order [lmap entry [lsort -integer -decreasing -index 0 $east_keys] {lindex $entry 1}]
set common_west [lmap key $west_order {expr {$key in $east_order ? $key : [continue]}}]
set common_east [lmap key $east_order {expr {$key in $west_order ? $key : [continue]}}]
set streams_ok 1
foreach order [list $west_order $east_order] {
  set ranks [lmap key $order {lsearch {pt0 pt1 pt2 pt3 cand scan} [lindex $key 0]}]
  if {$ranks ne [lsort -integer $ranks]} {
    set streams_ok 0
  }
}
set first_difference ""
foreach a $common_west b $common_east {
  if {$a ne $b} {
    set first_difference "west has $a where east has $b"
    break
  }
}
result pin-order [expr {$first_difference eq "" && $streams_ok && [llength $common_west] > 0}] \
  "[llength $common_west] bits paired across the block[expr {$first_difference ne "" ? ", $first_difference" : ""}][expr {$streams_ok ? "" : ", streams out of order"}]"

# ------------------------------------------------------------------------------
# Output registers
# ------------------------------------------------------------------------------

# The plan puts the output registers at the east end: each stream output
# comes from its register, through buffers and inverters only, within
# output_register_um of its pin (path length along x and y).
proc output_register {bterm} {
  set net [$bterm getNet]
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

set far_outputs {}
set output_count 0
set worst_output 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(pt\d|cand)_out_} [$bterm getName]]} {
    continue
  }
  incr output_count
  set register [output_register $bterm]
  if {$register eq "NULL"} {
    lappend far_outputs "[$bterm getName] has no register behind buffers"
    continue
  }
  set pin [$bterm getBBox]
  set reg [$register getBBox]
  set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$reg xMin] + [$reg xMax]) / 2)
                      + abs(([$pin yMin] + [$pin yMax]) / 2 - ([$reg yMin] + [$reg yMax]) / 2)}]
  set worst_output [expr {max($worst_output, $distance)}]
  if {$distance > $output_register_um * $dbu} {
    lappend far_outputs "[$bterm getName] [um $distance] um from [$register getName]"
  }
}
result output-registers [expr {[llength $far_outputs] == 0 && $output_count > 0}] \
  "[llength $far_outputs] of $output_count stream outputs beyond $output_register_um um of their register, worst [um $worst_output] um[expr {[llength $far_outputs] ? ": [join [lrange $far_outputs 0 2] {; }]" : ""}]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc pins_of {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Buffers and inverters are walked through, and anything else ends the walk.
proc reach {nets pin_name} {
  set found {}
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $pin_name && [$inst findITerm SCD] ne "NULL"} {
        lappend found $iterm
        continue
      }
      set outputs [pins_of $inst OUTPUT]
      if {[llength [pins_of $inst INPUT]] == 1 && [llength $outputs] == 1} {
        lappend nets [[lindex $outputs 0] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set flops [dict create]
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    dict set flops $inst 0
  }
}

set chains [dict get $settings SCAN_CHAINS]
set slack [expr {round(([dict get $settings SCAN_COLUMN_WIDTH] + $order_slack_um) * $dbu)}]
set problems {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] drives nothing"
    lappend lengths 0
    continue
  }
  set nets [list [$scan_in getNet]]
  set length 0
  set last NULL
  set east_most 0
  set backward 0
  while 1 {
    set found [reach $nets SCD]
    if {[llength $found] != 1} {
      lappend problems "chain $chain forks or stops after $length flops ([llength $found] next pins)"
      break
    }
    set next [lindex $found 0]
    if {[string match *BTerm* $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at [$next getName]"
      }
      break
    }
    set inst [$next getInst]
    if {[dict get $flops $inst] != 0} {
      lappend problems "chain $chain meets [$inst getName] twice"
      break
    }
    dict set flops $inst [expr {$chain + 1}]
    set x [lindex [$inst getLocation] 0]
    if {$x < $east_most - $slack} {
      incr backward
    }
    set east_most [expr {max($east_most, $x)}]
    incr length
    set last $inst
    set nets [lmap pin [pins_of $inst OUTPUT] {$pin getNet}]
  }
  lappend lengths $length
  if {$last ne "NULL" && [string match *stage1* [$last getName]]} {
    lappend problems "chain $chain ends on the first synchronizer stage [$last getName]"
  }
  if {$backward > 0} {
    lappend problems "chain $chain steps west $backward times by more than [um $slack] um"
  }
}

set loose 0
dict for {inst chain} $flops {
  if {$chain == 0} {
    incr loose
  }
}
if {$loose > 0} {
  lappend problems "$loose scan flops in no chain"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > (1.0 + $chain_spread) * $shortest} {
  lappend problems "lengths $shortest to $longest differ by more than [expr {round(100 * $chain_spread)}]%"
}

set scan_en [$block findBTerm scan_en]
set enabled [expr {$scan_en eq "NULL" ? {} : [reach [list [$scan_en getNet]] SCE]}]
if {[llength $enabled] != [dict size $flops]} {
  lappend problems "scan_en reaches [llength $enabled] of [dict size $flops] scan enables"
}
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [[$inst getMaster] isSequential]} {
    incr spares
  }
}
result chains [expr {[llength $problems] == 0}] \
  "[dict size $flops] scan flops in $chains chains of $lengths, $spares spare flops outside them[expr {[llength $problems] ? ": [join [lrange $problems 0 4] {; }]" : ""}]"

finish
