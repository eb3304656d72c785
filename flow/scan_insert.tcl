# ==============================================================================
# scan_insert.tcl    Swap every flip-flop for its scan twin
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Approved scan twins
# ------------------------------------------------------------------------------

proc approved {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Twins by family, such as sdfrtp for dfrtp, with their drives
set twins [dict create]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(.*__)s(e?df[a-z]+)_(\d+)$} [$master getName] -> prefix family drive]
        && [approved [$master getName]]} {
      dict lappend twins $prefix$family [list $drive $master]
    }
  }
}

# Equal drive, else the nearest, the stronger on a tie
proc twin_for {twins prefix family drive} {
  if {![dict exists $twins $prefix$family]} {
    return NULL
  }
  set best NULL
  set best_distance {}
  foreach candidate [lsort -integer -decreasing -index 0 [dict get $twins $prefix$family]] {
    lassign $candidate twin_drive master
    set distance [expr {abs($twin_drive - $drive)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $master
      set best_distance $distance
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# odb cannot swap masters whose pins differ, so each flop is rebuilt under its
# own name with the same connections. The scan pins stay open until the chains
# are stitched after global placement, so that scan does not pull on the
# placement and the placer's repairs leave the enable net alone.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*__)(e?df[a-z]+)_(\d+)$} [[$inst getMaster] getName] -> prefix family drive]} {
    lappend flops [list $inst $prefix $family $drive]
  }
}

set swapped [dict create]
foreach flop $flops {
  lassign $flop inst prefix family drive
  set name [$inst getName]
  set twin [twin_for $twins $prefix $family $drive]
  if {$twin eq "NULL"} {
    utl::error FLW 922 "no approved scan twin for $name ([[$inst getMaster] getName])"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    set iterm [$scan findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 923 "[$twin getName] has no pin $pin for $name"
    }
    $iterm connect $net
  }
  $scan setOrient $orient
  $scan setLocation $x $y
  $scan setPlacementStatus $status

  dict incr swapped [$twin getName]
}

set total 0
dict for {master count} $swapped {
  utl::info FLW 924 "[format %6d $count] flops now $master"
  incr total $count
}
utl::info FLW 925 "$total flops swapped for scan flops"

# The net between the two stages of a synchronizer must stay one short wire,
# so repair may not buffer it
set held 0
foreach net [$block getNets] {
  if {[string match *stage1 [$net getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
utl::info FLW 926 "$held synchronizer nets kept from repair"
