# Each group is one row segment of SPARE_GROUP cells with a tie cell in its
# middle, placed FIXED at the free segment nearest to a point of a diamond
# lattice: columns stand one pitch apart from SPARE_EDGE inside the west
# edge to SPARE_EDGE inside the east edge, at most SPARE_PITCH, and the
# points of each column are two pitches apart, offset by one pitch from the
# next column. Every point of the plane then lies within one pitch,
# Manhattan, of a lattice point. A point whose nearest free segment lies
# further than SPARE_REACH is given up, and one that lies over an SRAM or
# beyond the core edge but within that reach comes to the edge of the rows.
# Taps and the flops, which are held in place through the clock tree stage,
# stand in the way. Other cells give way in the next legalization.

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set pitch  [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach  [expr {round($::env(SPARE_REACH) * $dbu)}]
set edge   [expr {round($::env(SPARE_EDGE) * $dbu)}]
set prefix sky130_fd_sc_hd__

# ------------------------------------------------------------------------------
# Group cells
# ------------------------------------------------------------------------------

# The tie cell stands in the middle, one site clear of both neighbours, which
# the kit's npc.2 rule needs.
set cells {}
foreach name $::env(SPARE_GROUP) {
  set master [$db findMaster $prefix$name]
  if {$master eq "NULL"} {
    utl::error FLW 964 "no spare cell master $prefix$name"
  }
  lappend cells $master
}
set tie [$db findMaster $prefix$::env(SPARE_TIE)]
set middle [expr {[llength $cells] / 2}]
set cells [linsert $cells $middle $tie]

set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set group_w 0
foreach master $cells {
  incr group_w [$master getWidth]
}
incr group_w [expr {2 * $site_w}]
set slack_w [expr {round(12 * $dbu)}]

# ------------------------------------------------------------------------------
# Obstacles
# ------------------------------------------------------------------------------

# Fixed cells by row, and the regions and blockages that no spare may enter.
# Cells that placement may still move give way to the spares.
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
# The port register bands are a tenth full, so spares may stand there.
set keep_out {}
foreach region [$block getRegions] {
  if {[string match port_band_* [$region getName]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set taken [expr {[dict exists $row_cells $y] ? [lsort -integer -index 0 [dict get $row_cells $y]] : {}}]
  set blocked {}
  foreach rect $keep_out {
    lassign $rect x1 y1 x2 y2
    if {$y1 < [$box yMax] && $y2 > $y} {
      lappend taken [list $x1 $x2]
    }
  }
  lappend rows [list $y [$box xMin] [$box xMax] [$row getOrient] [lsort -integer -index 0 $taken]]
}

# ------------------------------------------------------------------------------
# Packing
# ------------------------------------------------------------------------------

# Cells from x on, each moved past any taken span in its way. Returns the
# cell origins, or nothing if the row ends or the group spreads too far.
proc pack_group {row x cells site_w limit} {
  lassign $row y row_x0 row_x1 orient taken
  set tie_master [lindex $cells [expr {[llength $cells] / 2}]]
  set start $x
  set origins {}
  foreach master $cells {
    set pad [expr {$master eq $tie_master ? $site_w : 0}]
    set width [expr {[$master getWidth] + 2 * $pad}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        lassign $span t0 t1
        if {$t0 < $x + $width && $t1 > $x} {
          set x [expr {$row_x0 + (($t1 - $row_x0 + $site_w - 1) / $site_w) * $site_w}]
          set moved 1
        }
      }
    }
    if {$x + $width > $row_x1 || $x + $width - $start > $limit} {
      return {}
    }
    lappend origins [expr {$x + $pad}]
    set x [expr {$x + $width}]
  }
  return $origins
}

# ------------------------------------------------------------------------------
# Lattice
# ------------------------------------------------------------------------------

set span     [expr {[$core dx] - 2 * $edge}]
set columns  [expr {int(ceil(double($span) / $pitch))}]
set pitch    [expr {$span / $columns}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set levels   [expr {[$core dy] / 2 / $pitch + 1}]
set row_h    [[[lindex [$block getRows] 0] getSite] getHeight]
utl::info FLW 967 [format "spare lattice pitch %.2f um, %d columns" [expr {double($pitch) / $dbu}] [expr {$columns + 1}]]

set groups {}
set dropped 0
for {set column 0} {$column <= $columns} {incr column} {
  for {set level -$levels} {$level <= $levels} {incr level} {
    if {($column + $level) % 2 != 0} {
      continue
    }
    set point_x [expr {[$core xMin] + $edge + $column * $pitch}]
    set point_y [expr {$centre_y + $level * $pitch}]

    # Nearest segment first: rows by distance in y, starts by distance in x
    set best {}
    set best_cost [expr {$reach + 1}]
    set order {}
    foreach row $rows {
      lappend order [list [expr {abs([lindex $row 0] + $row_h / 2 - $point_y)}] [llength $order]]
    }
    foreach entry [lsort -integer -index 0 $order] {
      lassign $entry dy index
      set row [lindex $rows $index]
      if {$dy >= $best_cost} {
        break
      }
      lassign $row y row_x0 row_x1
      set ideal [expr {$point_x - $group_w / 2}]
      set ideal [expr {$row_x0 + (($ideal - $row_x0) / $site_w) * $site_w}]
      for {set step 0} {$dy + $step * $site_w < $best_cost} {incr step} {
        foreach x [list [expr {$ideal - $step * $site_w}] [expr {$ideal + $step * $site_w}]] {
          if {$x < $row_x0} {
            continue
          }
          set origins [pack_group $row $x $cells $site_w [expr {$group_w + $slack_w}]]
          if {$origins eq {}} {
            continue
          }
          set last [lindex $cells end]
          set mid_x [expr {([lindex $origins 0] + [lindex $origins end] + [$last getWidth]) / 2}]
          set cost [expr {$dy + abs($mid_x - $point_x)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $index $origins]
          }
        }
      }
    }
    if {$best eq {}} {
      incr dropped
      continue
    }
    lassign $best index origins
    lappend groups [list [lindex $rows $index] $origins]

    # The group's span is taken for the groups that follow
    set taken [lindex $rows $index 4]
    set last [lindex $cells end]
    lappend taken [list [expr {[lindex $origins 0] - $site_w}] \
                        [expr {[lindex $origins end] + [$last getWidth] + $site_w}]]
    lset rows $index 4 [lsort -integer -index 0 $taken]
  }
}

# ------------------------------------------------------------------------------
# Cells and ties
# ------------------------------------------------------------------------------

# Every input goes to the group's tie-low output and every output stays
# open. The flop is therefore held in reset with its clock low, and it is
# left out of the scan chains and off the clock tree. Repair may touch none
# of the group.
set plan [open $::env(SPARE_PLAN) w]
puts $plan "# group\tinstance\tmaster\tx\ty\torient"
set number 0
set area 0
foreach entry $groups {
  lassign $entry row origins
  lassign $row y row_x0 row_x1 orient
  set group [format "spare_g%03d" $number]
  set tie_net [odb::dbNet_create $block ${group}_tie_lo]
  set kinds [dict create]
  set members {}
  foreach master $cells origin $origins {
    set kind [regsub {_[0-9]+$} [regsub "^$prefix" [$master getName] {}] {}]
    if {$master eq $tie} {
      set name ${group}_tie
    } else {
      set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
      dict set kinds $kind [expr {$count + 1}]
      set name ${group}_${kind}_$count
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $origin $y
    $inst setPlacementStatus FIRM
    if {$master eq $tie} {
      [$inst findITerm LO] connect $tie_net
    } else {
      lappend members $inst
    }
    puts $plan [join [list $group $name [$master getName] $origin $y $orient] "\t"]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        $iterm connect $tie_net
      }
    }
  }
  foreach inst [concat $members [$block findInst ${group}_tie]] {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr number
}
close $plan

utl::info FLW 965 "$number spare groups of [llength $cells] cells placed, $dropped lattice points without rows in reach"
utl::info FLW 966 [format "spare cell area %.1f um2" [expr {double($area) / $dbu / $dbu}]]
