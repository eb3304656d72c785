# ==============================================================================
# cells.tcl    Barred cells and the approved drives of each family
# ==============================================================================

proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Family, such as sky130_fd_sc_hd__inv, to a list of {drive master}, weakest
# first
proc approved_drives {} {
  set drives [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(.*)_(\d+)$} [$master getName] -> family drive] && ![barred [$master getName]]} {
        dict lappend drives $family [list $drive $master]
      }
    }
  }
  dict for {family list} $drives {
    dict set drives $family [lsort -integer -index 0 $list]
  }
  return $drives
}

# The weakest approved master of the family with a drive of at least $least
# and above $drive, or NULL
proc stronger_master {drives family drive least} {
  if {![dict exists $drives $family]} {
    return NULL
  }
  foreach candidate [dict get $drives $family] {
    lassign $candidate other master
    if {$other > $drive && $other >= $least} {
      return $master
    }
  }
  return NULL
}
