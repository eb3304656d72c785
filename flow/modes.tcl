# ==============================================================================
# modes.tcl    Constraints of both modes behind the clock tree
# ==============================================================================

# Mode func comes from the layout SDC, and mode shift from its own file, both
# with scan_en free. Shift has its own hold paths: the ring node clocked from
# clk, and the resets that bypass their synchronizers.
proc read_modes {} {
  set ::clock_tree_built 1

  # The first mode named replaces the stage's own, whose constraints go.
  set_mode func
  read_sdc $::env(TIMING_SDC)

  read_sdc -mode shift $::env(SHIFT_SDC)
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

  # The stage writes the SDC of mode func at its end.
  set_mode func
}

# Worst setup and hold slack of every scene, as lines of a report
proc scene_slacks {} {
  set lines {}
  foreach scene {slow fast shift_slow shift_fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
      set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
      lappend lines [format "%-11s %-5s %s" $scene [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    }
  }
  return $lines
}

# Parasitics of both corners, each read into the scenes of its corner
proc read_scenes {slow_spef fast_spef} {
  foreach {scene spef} [list slow $slow_spef shift_slow $slow_spef fast $fast_spef shift_fast $fast_spef] {
    read_spef -corner $scene $spef
  }
}
