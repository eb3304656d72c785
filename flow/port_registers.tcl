# ==============================================================================
# port_registers.tcl    Port registers held beside their pins
# ==============================================================================

# The plan puts the input registers at the west end of the street and the
# output registers at the east end. Left to the placer, they sat beside the
# lanes and the window that they serve, up to 2.8 mm from their pins (run S1):
# an output's own wire then reached 88 fF behind an inv_4, and the block's
# port times hung on wire that the chip team cannot see, so the timing model
# read one output 21.4 ps off the block. Each register of a stream port is
# therefore held in a band region along its edge, beside the pins of its
# band, and the long wire lies between registers inside the block, where
# repair buffers it. The bands are cut from the pins' own order, so each
# holds the registers of PORT_REGISTER_BAND neighbouring pins. An output
# must come straight from a register; an input that reaches logic first,
# such as a valid that enables its stage, leaves its registers free.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set depth [expr {round($::env(PORT_REGISTER_DEPTH) * $dbu)}]
set band  $::env(PORT_REGISTER_BAND)
set row_h [[lindex [$block getRows] 0] getSite]
set row_h [$row_h getHeight]

proc port_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_repeater {inst} {
  regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} [[$inst getMaster] getName]
}

proc repeater_pin {inst io} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $io} {
      return $iterm
    }
  }
  return NULL
}

# The register that drives an output port, through repeaters only
proc output_registers {bterm} {
  set net [$bterm getNet]
  for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $inst]
    }
    if {![is_repeater $inst]} {
      return {}
    }
    set net [[repeater_pin $inst INPUT] getNet]
  }
  return {}
}

# The registers that an input port loads, through repeaters only
proc input_registers {bterm} {
  set registers {}
  set nets [list [$bterm getNet]]
  for {set level 0} {$level < 6 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
          lappend registers $inst
        } elseif {[is_repeater $inst]} {
          lappend next [[repeater_pin $inst OUTPUT] getNet]
        }
      }
    }
    set nets $next
  }
  return $registers
}

# Pins of one edge, north first, in bands; each band's region spans its pins
# to half way to the next band, on the row grid, and PORT_REGISTER_DEPTH in
# from the core edge.
proc band_regions {block side ports band depth row_h} {
  set core [$block getCoreArea]
  set y0_core [$core yMin]
  set pins {}
  foreach bterm $ports {
    set box [$bterm getBBox]
    lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $bterm]
  }
  set pins [lsort -integer -decreasing -index 0 $pins]
  if {$side eq "west"} {
    set x0 [$core xMin]
    set x1 [expr {[$core xMin] + $depth}]
  } else {
    set x0 [expr {[$core xMax] - $depth}]
    set x1 [$core xMax]
  }
  set regions {}
  set count [llength $pins]
  for {set first 0} {$first < $count} {incr first $band} {
    set last [expr {min($first + $band, $count) - 1}]
    set top [lindex $pins $first 0]
    set bottom [lindex $pins $last 0]
    if {$first > 0} {
      set top [expr {($top + [lindex $pins [expr {$first - 1}] 0]) / 2}]
    } else {
      set top [$core yMax]
    }
    if {$last < $count - 1} {
      set bottom [expr {($bottom + [lindex $pins [expr {$last + 1}] 0]) / 2}]
    } else {
      set bottom [$core yMin]
    }
    set bottom [expr {$y0_core + round(($bottom - $y0_core) / double($row_h)) * $row_h}]
    set top    [expr {$y0_core + round(($top - $y0_core) / double($row_h)) * $row_h}]
    set name "port_band_${side}_$first"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $bottom $x1 $top
    set group [odb::dbGroup_create $region $name]
    lappend regions [list $group [lmap pin [lrange $pins $first $last] {lindex $pin 1}]]
  }
  return $regions
}

set held 0
set missing {}
set free {}
foreach side {west east} patterns [list $::env(PORT_REGISTER_INPUTS) $::env(PORT_REGISTER_OUTPUTS)] {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[port_matches [$bterm getName] $patterns]} {
      lappend ports $bterm
    }
  }
  if {[llength $ports] == 0} {
    continue
  }
  foreach entry [band_regions $block $side $ports $band $depth $row_h] {
    lassign $entry group bterms
    foreach bterm $bterms {
      if {$side eq "west"} {
        set registers [input_registers $bterm]
      } else {
        set registers [output_registers $bterm]
      }
      if {[llength $registers] == 0 && $side eq "east"} {
        lappend missing [$bterm getName]
      } elseif {[llength $registers] == 0} {
        lappend free [$bterm getName]
      }
      foreach inst $registers {
        if {[$inst getGroup] eq "NULL"} {
          $group addInst $inst
          incr held
        }
      }
    }
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 962 "ports with no register behind repeaters: [join $missing { }]"
}
if {[llength $free] > 0} {
  utl::info FLW 963 "inputs that reach logic before a register, left free: [join $free { }]"
}
utl::info FLW 961 "$held port registers held in bands of $band pins, $::env(PORT_REGISTER_DEPTH) um deep"
