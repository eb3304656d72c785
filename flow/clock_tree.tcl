# ==============================================================================
# clock_tree.tcl    Clock tree built from the floorplan
# ==============================================================================

source [file join [file dirname [info script]] stage_setup.tcl]

set block [ord::get_db_block]

set clock_port [$block findBTerm $::env(CLOCK_TREE_PORT)]
set clock_net  [$clock_port getNet]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_clock_gate {inst} {
  return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

# An item is {x y iterm}, at the pin or, where it has no shape, at the cell.
proc item_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y] $iterm]
}

proc centroid {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
  return [list $x $y]
}

# A group is split in two across its longer side until it holds at most
# limit items within a square of side span.
proc split_groups {items limit span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] < 2 || ([llength $items] <= $limit && $width <= $span && $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [split_groups [lrange $sorted $half end] $limit $span]]
}

# One buffer or inverter in front of a group of loads on one net, at their
# centroid or at the place given. Returns the new cell as an item at its
# input.
proc group_buffer {items cell prefix {place {}}} {
  set block [ord::get_db_block]
  if {$place eq {}} {
    set place [centroid $items]
  }
  set name ${prefix}_$::clock_tree_count
  incr ::clock_tree_count
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  lappend ::clock_tree_cells $inst
  set dbu [$block getDbUnitsPerMicron]
  lassign $place x y
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
                    [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [[lindex $items 0 2] getNet]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $new_net
  }
  set input  [$inst findITerm A]
  $input connect $net
  [output_iterm $inst] connect $new_net
  return [list {*}$place $input]
}
set ::clock_tree_count 0
set ::clock_tree_cells {}

# ------------------------------------------------------------------------------
# Street
# ------------------------------------------------------------------------------

# The street lies between the SRAM rows, and the SRAM columns between its
# two ends.
set core         [$block getCoreArea]
set core_mid     [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set south_top    [microns [$core yMin]]
set north_bottom [microns [$core yMax]]
set columns_west [microns [$core xMax]]
set columns_east [microns [$core xMin]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[microns [$box yMin]] < $core_mid} {
    set south_top [expr {max($south_top, [microns [$box yMax]])}]
  } else {
    set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
  }
  set columns_west [expr {min($columns_west, [microns [$box xMin]])}]
  set columns_east [expr {max($columns_east, [microns [$box xMax]])}]
}
set street_mid [expr {($south_top + $north_bottom) / 2}]
utl::info FLW 950 [format "street %.2f to %.2f um, SRAM columns %.2f to %.2f um" \
                     $south_top $north_bottom $columns_west $columns_east]

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

set gates      {}
set muxes      {}
set macro_pins {}
set registers  {}
foreach iterm [input_loads $clock_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
  } elseif {[is_clock_gate $inst]} {
    lappend gates $iterm
  } elseif {[string match *__mux2_* [[$inst getMaster] getName]]} {
    lappend muxes $iterm
  } else {
    lappend registers $iterm
  }
}
utl::info FLW 951 "[llength $gates] clock gates, [llength $muxes] clock muxes,\
  [llength $macro_pins] SRAM clock pins and [llength $registers] registers on $::env(CLOCK_TREE_PORT)"

# ------------------------------------------------------------------------------
# Clock gates and muxes beside their loads
# ------------------------------------------------------------------------------

# Gates behind the mux are placed too.
set drivers {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend drivers $inst
  }
}
foreach iterm $muxes {
  lappend drivers [$iterm getInst]
}
foreach inst $drivers {
  set master [$inst getMaster]
  lassign [centroid [lmap iterm [input_loads [[output_iterm $inst] getNet]] {item_of $iterm}]] x y
  $inst setLocation [expr {round(($x - [microns [$master getWidth]] / 2) * [$block getDbUnitsPerMicron])}] \
                    [expr {round(($y - [microns [$master getHeight]] / 2) * [$block getDbUnitsPerMicron])}]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Free registers
# ------------------------------------------------------------------------------

# Registers on the clock net itself get a driver in place of a gate, one for
# each square of the grid in each unit (a lane, the window, the ring node).
# The squares are counted from the west end of the SRAM columns, so the ends
# of the street fall into squares of their own.
set square $::env(CLOCK_TREE_FREE_SQUARE)
set free_groups [dict create]
foreach iterm $registers {
  set item [item_of $iterm]
  lassign $item x y
  set unit [lindex [split [[$iterm getInst] getName] .] 0]
  dict lappend free_groups [list $unit [expr {int(floor(($x - $columns_west) / $square))}] \
                              [expr {int(floor($y / $square))}]] $item
}
dict for {key group} $free_groups {
  lassign [group_buffer $group $::env(CLOCK_TREE_FREE_CELL) clock_free] x y input
  lappend drivers [$input getInst]
}

# ------------------------------------------------------------------------------
# Levels below the gates
# ------------------------------------------------------------------------------

# Below each gate, mux or free driver: gate buffers beside it, middle
# inverters, and leaf inverters that drive the registers in clusters.
proc leaf_items {net cells} {
  set items {}
  set registers {}
  foreach iterm [input_loads $net] {
    if {[is_clock_gate [$iterm getInst]]} {
      lappend items [item_of $iterm]
    } else {
      lappend registers [item_of $iterm]
    }
  }
  lassign $cells small large
  foreach cluster [split_groups $registers $::env(CLOCK_TREE_CLUSTER_SIZE) $::env(CLOCK_TREE_CLUSTER_SPAN)] {
    if {[llength $cluster] > 0} {
      set cell [expr {[llength $cluster] > $::env(CLOCK_TREE_CLUSTER_SMALL) ? $large : $small}]
      lappend items [group_buffer $cluster $cell clock_leaf]
    }
  }
  return $items
}

# The gate buffers stand beside the gate, one for each direction in which
# its middle inverters lie, so the weak output of the gate drives a short
# wire. A gate with a single middle inverter drives it directly, which left
# fewer pads to add than a gate buffer in every branch. The staging gate
# behind the mux sits at the level of the middle inverters, so it drives
# leaf buffers in place of inverters, and its registers see the clock
# upright after as many stages as the mux's other registers.
set nested {}
foreach inst $drivers {
  set output [output_iterm $inst]
  set net [$output getNet]
  set clock_input [$inst findITerm CLK]
  if {$clock_input ne "NULL" && [[$clock_input getNet] getName] ne [$clock_net getName]} {
    lappend nested $inst
    continue
  }
  set items {}
  set leaves {}
  foreach item [leaf_items $net $::env(CLOCK_TREE_LEAF_CELLS)] {
    if {[is_clock_gate [[lindex $item 2] getInst]]} {
      lappend items $item
    } else {
      lappend leaves $item
    }
  }
  if {[llength $leaves] > 0} {
    foreach group [split_groups $leaves $::env(CLOCK_TREE_MIDDLE_SIZE) $::env(CLOCK_TREE_MIDDLE_SPAN)] {
      lappend items [group_buffer $group $::env(CLOCK_TREE_MIDDLE_CELL) clock_middle]
    }
  }
  if {[llength $items] == 1} {
    continue
  }
  lassign [item_of $output] x y
  foreach group [split_groups $items $::env(CLOCK_TREE_GATE_SIZE) $::env(CLOCK_TREE_GATE_SPAN)] {
    group_buffer $group $::env(CLOCK_TREE_GATE_CELL) clock_gate_buffer [list $x $y]
  }
}
foreach inst $nested {
  leaf_items [[output_iterm $inst] getNet] $::env(CLOCK_TREE_NESTED_LEAF_CELLS)
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each SRAM clock pin is driven through a chain of cells at the street edge
# straight in from the pin, in place of the gate, middle and leaf stages.
# The write clock pins lie on the west sides of the SRAMs, 375 um into the
# gaps, so the last cell drives the wire through the gap alone.
foreach iterm $macro_pins {
  lassign [item_of $iterm] x y
  set place [list $x [expr {$y < $street_mid ? $south_top + 5 : $north_bottom - 5}]]
  set item [item_of $iterm]
  foreach cell [lreverse $::env(CLOCK_TREE_MACRO_CELLS)] {
    set item [group_buffer [list $item] $cell clock_macro $place]
  }
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The gates, the mux, the free drivers and the SRAM chains are gathered level
# by level into groups of growing span, each with an inverter at its
# centroid, so every load is as many stages from the pin. The number of
# levels must be even, so that every gate sees the clock upright.
set balance_inputs [input_loads $clock_net]
set loads [lmap iterm $balance_inputs {item_of $iterm}]
set levels [expr {[llength $::env(CLOCK_TREE_TRUNK_LEVELS)] / 2}]
if {$levels % 2} {
  utl::error FLW 954 "CLOCK_TREE_TRUNK_LEVELS gives $levels trunk levels, which would invert the clock"
}
foreach {size span} $::env(CLOCK_TREE_TRUNK_LEVELS) {
  set level {}
  foreach group [split_groups $loads $size $span] {
    lappend level [group_buffer $group $::env(CLOCK_TREE_TRUNK_CELL) clock_trunk]
  }
  set loads $level
}
utl::info FLW 952 "$levels trunk levels, [llength $loads] trunk inverters at the top"

# The root cells stand at the north edge of the street below the pin, one
# for each top inverter, because one cell driving several long arms is
# slower than parallel cells driving one arm each.
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set place [list [microns $pin_x] [expr {$north_bottom - 5}]]
foreach item $loads {
  group_buffer [list $item] $::env(CLOCK_TREE_ROOT_CELL) clock_root $place
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Mean arrival of a set of pins at both corners: the slow corner's late
# arrival is the greatest over the corners, and the fast corner's early
# arrival the least.
proc mean_arrivals {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
  }
  return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}

# Every cell that drives registers or an SRAM pin is measured by the mean
# arrival of its loads at both corners, and the aim at each corner is the
# arrival that CLOCK_TREE_BALANCE_QUANTILE of the clock pins reach. Round by
# round, a pad buffer goes in front of the highest cell of the tree below
# which every such cell is early by more than CLOCK_TREE_PAD_MARGIN pad
# delays at each of CLOCK_TREE_BALANCE_CORNERS, so that shared pads serve
# whole groups. The ring node behind the mux is left out, because mode func
# disables the mux's clock input.
proc is_tree_cell {inst} {
  return [regexp {__clk(buf|inv)_|__sdlclkp_} [[$inst getMaster] getName]]
}

set inputs {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set sinks {}
  foreach iterm [input_loads $net] {
    set load [$iterm getInst]
    if {[is_tree_cell $load]} {
      lappend nets [[output_iterm $load] getNet]
    } elseif {![string match *__mux2_* [[$load getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] > 0} {
    set macro [[[[lindex $sinks 0] getInst] getMaster] isBlock]
    lappend inputs [list [$net getFirstDriverInst] [get_pins [lmap sink $sinks {pin_name $sink}]] $macro]
  }
}

# The cells of the tree above an instance, from the nearest up
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
}

proc cells_above {inst} {
  set cells {}
  while {1} {
    set inst [[[clock_input $inst] getNet] getFirstDriverInst]
    if {$inst eq "NULL"} {
      return $cells
    }
    lappend cells $inst
  }
}

# The flip-flops keep the places that the scan chains were stitched by; the
# clock gates move to their registers above. The
# tree's cells, legalized in each balance round below, and the buffers and
# sizes of the timing repair behind it in cts.tcl are placed round them, and
# cts.tcl frees them again at its end. In run S2 this stage moved registers
# up to 33 um aside, and two chains stepped back west by up to 54 um.
set ::clock_tree_locked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {__s?e?df[a-z]*_[0-9]+$} [$master getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend ::clock_tree_locked $inst
  }
}
utl::info FLW 955 "[llength $::clock_tree_locked] flip-flops held in place through the clock tree stage"

# The aim at a corner is the arrival that the given share of the clock pins
# reaches, each cell counting the pins that it drives. Branches later than
# the aim stay late, and the rest are padded only up to it.
proc balance_aim {inputs arrivals index} {
  set pairs {}
  set total 0
  foreach input $inputs arrival $arrivals {
    set count [llength [lindex $input 1]]
    lappend pairs [list [lindex $arrival $index] $count]
    incr total $count
  }
  set seen 0
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair arrival count
    incr seen $count
    if {$seen >= $::env(CLOCK_TREE_BALANCE_QUANTILE) * $total} {
      break
    }
  }
  return $arrival
}

global_connect
set_propagated_clock [all_clocks]
lassign $::env(CLOCK_TREE_PAD_DELAY) pad_slow pad_fast
lassign $::env(CLOCK_TREE_MACRO_LEAD) lead_slow lead_fast
set aims {}
for {set round 1} {$round <= $::env(CLOCK_TREE_BALANCE_ROUNDS)} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set arrivals {}
  foreach input $inputs {
    lassign $input inst pins macro
    lassign [mean_arrivals $pins] slow fast
    if {$macro} {
      set slow [expr {$slow + $lead_slow}]
      set fast [expr {$fast + $lead_fast}]
    }
    lappend arrivals [list $slow $fast]
  }
  if {$aims eq {}} {
    set aims [list [balance_aim $inputs $arrivals 0] [balance_aim $inputs $arrivals 1]]
    utl::info FLW 956 [format "balance aims: slow %.3f ns, fast %.3f ns, at %s of the clock pins" \
                         {*}$aims $::env(CLOCK_TREE_BALANCE_QUANTILE)]
  }
  lassign $aims aim_slow aim_fast

  # Least lag at each corner below each cell of the tree
  set early [dict create]
  foreach input $inputs arrival $arrivals {
    set lags [dict create slow [expr {($aim_slow - [lindex $arrival 0]) / $pad_slow}] \
                          fast [expr {($aim_fast - [lindex $arrival 1]) / $pad_fast}]]
    set lag [tcl::mathfunc::min {*}[lmap corner $::env(CLOCK_TREE_BALANCE_CORNERS) {dict get $lags $corner}]]
    foreach cell [concat [list [lindex $input 0]] [cells_above [lindex $input 0]]] {
      if {![dict exists $early $cell] || [dict get $early $cell] > $lag} {
        dict set early $cell $lag
      }
    }
  }
  set padded 0
  dict for {cell lag} $early {
    if {$lag < $::env(CLOCK_TREE_PAD_MARGIN)} {
      continue
    }
    set parent [lindex [cells_above $cell] 0]
    if {$parent ne "" && [dict get $early $parent] >= $::env(CLOCK_TREE_PAD_MARGIN)} {
      continue
    }
    set iterm [clock_input $cell]
    group_buffer [list [item_of $iterm]] $::env(CLOCK_TREE_PAD_CELL) clock_pad [lrange [item_of $iterm] 0 1]
    incr padded
  }
  set slows [lmap arrival $arrivals {lindex $arrival 0}]
  set fasts [lmap arrival $arrivals {lindex $arrival 1}]
  utl::info FLW 953 [format "balance round %d: slow %.3f to %.3f ns, fast %.3f to %.3f ns, %d pads" $round \
                       [tcl::mathfunc::min {*}$slows] [tcl::mathfunc::max {*}$slows] \
                       [tcl::mathfunc::min {*}$fasts] [tcl::mathfunc::max {*}$fasts] $padded]
  if {$padded == 0} {
    break
  }
}

global_connect
detailed_placement

# Timing repair would size and remove the cells of a tree built by script,
# inverter pairs first, so they are kept as they are.
foreach inst $::clock_tree_cells {
  $inst setDoNotTouch 1
}

# The stage's own call of the tree builder only buffers the ring clock to the
# mux. The rest stays as built here.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::env(CLOCK_TREE_OTHER_NETS)}"
