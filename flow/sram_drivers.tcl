# ==============================================================================
# sram_drivers.tcl    Buffers at the mouths of the SRAM channels
# ==============================================================================

# Every SRAM input off the street edge is reached only through a gap or the
# channel, up to 760 um from the street with no rows beside it. Once the
# design-wide slew limit came down to the cells' own, repair left such nets
# on one driver, up to 0.95 ns at ss, so each of these pins gets its own
# buffer where the wire leaves the rows: under the SRAM's corner at the
# mouth of the gap on the pin's side, or in the end rows beside an end
# column. Legalisation moves a buffer that drives a block pin to the pin's
# own x, which doubles the wire here, so the buffers of each mouth are held
# in a region of their own. The placement stage removes buffers that it did
# not insert, so these are kept from it. Later stages read them from DEF
# without that mark, and timing repair may take out those that their nets
# do not need.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set buffer $::env(SRAM_CHANNEL_BUFFER)

# SRAM columns
set srams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lappend srams $inst
  }
}
set first_x0 [tcl::mathfunc::min {*}[lmap inst $srams {expr {[[$inst getBBox] xMin]}}]]
set last_x1  [tcl::mathfunc::max {*}[lmap inst $srams {expr {[[$inst getBBox] xMax]}}]]

# The halo beside each column is half the gap between columns.
set halo_x   [expr {round($::env(SRAM_COLUMN_GAP) * $dbu / 2)}]
set inset    [expr {round(5 * $dbu)}]
set sram_h   [$master getHeight]
set region_w [expr {round(60 * $dbu)}]
set region_h [expr {round(40.8 * $dbu)}]

# One region and group for each mouth. The flow sources this file inside a
# procedure, so the block comes as an argument.
proc mouth_group {block x0 y0 x1 y1} {
  set name "channel_mouth_${x0}_${y0}"
  set group [$block findGroup $name]
  if {$group ne "NULL"} {
    return $group
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  return [odb::dbGroup_create $region $name]
}

# The SRAM clock pins belong to the clock tree.
set clock_pins {}
foreach lib_pin [get_lib_pins -of_objects [get_lib_cells */$::env(SRAM_MASTER)] *] {
  if {[get_property $lib_pin is_register_clock]} {
    lappend clock_pins [get_name $lib_pin]
  }
}

# The ports of the north edge come down one gap, whose channel nets then
# detour round them: in run F6 the five SRAM pins that missed their slew
# limit all left through it. A channel net takes that gap only where the
# other side is longer by more than the penalty.
set port_x0 {}
set port_x1 {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] >= [$core yMax]} {
    set port_x0 [expr {$port_x0 eq "" ? [$box xMin] : min($port_x0, [$box xMin])}]
    set port_x1 [expr {$port_x1 eq "" ? [$box xMax] : max($port_x1, [$box xMax])}]
  }
}
set port_penalty [expr {round($::env(SRAM_PORT_GAP_PENALTY) * $dbu)}]

# ------------------------------------------------------------------------------
# Pins off the street edge
# ------------------------------------------------------------------------------

set added 0
foreach inst $srams {
  set box [$inst getBBox]
  set north [expr {[$box yMax] == [$core yMax]}]
  if {$north} {
    set street_edge [$box yMin]
    set street_y    [expr {[$box yMin] - $inset}]
    set gap_y0      [expr {$street_y - $region_h}]
    set gap_y1      $street_y
  } else {
    set street_edge [$box yMax]
    set street_y    [expr {[$box yMax] + $inset}]
    set gap_y0      $street_y
    set gap_y1      [expr {$street_y + $region_h}]
  }

  # Mouths on both sides, each as its entry point and its region. A gap is
  # entered from the street, and its buffers stand under this SRAM's corner,
  # so that the middle of the gap's mouth stays free for the other pins and
  # the ports that come down the gap. An end column's pins are reached from
  # the end rows beside it, over the SRAM's height.
  set mouths {}
  foreach side {west east} {
    set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    set x [expr {$side eq "west" ? $edge - $halo_x : $edge + $halo_x}]
    set end [expr {$side eq "west" ? $edge == $first_x0 : $edge == $last_x1}]
    if {$end} {
      set x0 [expr {$side eq "west" ? $x - $region_w : $x}]
      lappend mouths [list end $x 0 $x0 [$box yMin] [expr {$x0 + $region_w}] [$box yMax] 0]
    } else {
      set x0 [expr {$side eq "west" ? $edge : $edge - $region_w}]
      set penalty 0
      if {$north && $port_x0 ne "" && $port_x0 < $x + $halo_x && $port_x1 > $x - $halo_x} {
        set penalty $port_penalty
      }
      lappend mouths [list gap $x $street_y $x0 $gap_y0 [expr {$x0 + $region_w}] $gap_y1 $penalty]
    }
  }

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"
        || [$mterm getName] in $clock_pins || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] <= $street_edge && [$pin yMax] >= $street_edge} {
      continue
    }

    # Nearer mouth by the length of the route from it. An end's entry
    # point is level with the pin.
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best {}
    foreach mouth $mouths {
      lassign $mouth kind x y x0 y0 x1 y1 penalty
      if {$kind eq "end"} {
        set y [expr {min(max($pin_y, $y0 + $inset), $y1 - $inset)}]
      }
      set length [expr {abs($pin_x - $x) + abs($pin_y - $y) + $penalty}]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $x $y $x0 $y0 $x1 $y1]
      }
    }
    lassign $best length x y x0 y0 x1 y1

    set net [$iterm getNet]
    set name "[$inst getName]/[$mterm getName]"
    set location_x [expr {($x0 + $x1) / 2}]
    set location_y [expr {min(max($y, $y0), $y1)}]
    insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins [list $name] \
      -buffer_name channel_buffer -net_name channel_net \
      -location [list [expr {$location_x / double($dbu)}] [expr {$location_y / double($dbu)}]]
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        [mouth_group $block $x0 $y0 $x1 $y1] addInst [$other getInst]
        [$other getInst] setDoNotTouch 1
      }
    }
    incr added
  }
}
utl::info FLW 960 "$added SRAM pins off the street edge buffered with $buffer at their mouths"
