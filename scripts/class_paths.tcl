# ==============================================================================
# class_paths.tcl    Worst path of each timing class, in brief
# ==============================================================================

foreach name {PATHS_DEF PATHS_LEFS PATHS_LIBS PATHS_SPEF PATHS_SDC PATHS_DELAY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR class-paths: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(PATHS_DEF) $::env(PATHS_LEFS) $::env(PATHS_LIBS) $::env(PATHS_SPEF) \
                     $::env(PATHS_SDC)] {
  if {![file readable $path]} {
    puts "ERROR class-paths: missing $path"
    exit 1
  }
}

foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
# The parasitics come first, so that the port budgets count from the mean
# clock arrival on these wires, as sign-off's do
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

# ------------------------------------------------------------------------------
# Classes by endpoint
# ------------------------------------------------------------------------------

# The classes of the 100 MHz timing plan (specification, section 6.3). Setup
# is reported for each, and hold for the whole design.
set classes {
  "window compare"     {u_window.decide_match*/D}
  "settings to lanes"  {g_lane*.u_lane.u_store.p1_flag*/D g_lane*.u_lane.u_store.p1_read*/D}
  "SRAM read enable"   {g_lane*.u_lane.u_store.u_way*.u_macro/csb1}
  "flag-group gates"   {g_lane*.u_lane.u_store.g_flag_group*.u_gate.u_cell/GATE}
  "window input gates" {u_window.g_input*.u_gate.u_cell/GATE}
  "counter banks"      {u_ring.u_counters.g_bank*.bank_count*/D}
  "window output data" {u_window.out_data*/D}
}
if {$::env(PATHS_DELAY) eq "min"} {
  set classes {"whole design" {}}
}

# The three slowest stages of a path, as instance (cell) delay
proc slowest_stages {path_end} {
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      lappend stages [list [expr {$arrival - $previous}] [get_full_name $cell] [get_property $cell ref_name]]
    }
    set previous $arrival
  }
  set words {}
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
    lassign $stage delay name master
    lappend words [format "%s (%s) %.3f" $name [string map {sky130_fd_sc_hd__ ""} $master] $delay]
  }
  if {[llength $words] == 0} {
    set words [list "none, a wire from register to register"]
  }
  return [list [llength $stages] [join $words ", "]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set failed 0
foreach {class patterns} $classes {
  if {[llength $patterns]} {
    set pins [get_pins -quiet -hierarchical $patterns]
    if {[llength $pins] == 0} {
      puts "ERROR class-paths: class '$class' matches no pin"
      incr failed
      continue
    }
    set ends [find_timing_paths -to $pins -path_delay $::env(PATHS_DELAY) -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -path_delay $::env(PATHS_DELAY) -group_path_count 1 -sort_by_slack]
  }
  if {[llength $ends] == 0} {
    puts "ERROR class-paths: class '$class' has no constrained path"
    incr failed
    continue
  }
  set path_end [lindex $ends 0]
  set points [get_property $path_end points]
  lassign [slowest_stages $path_end] count slowest
  set slack [get_property $path_end slack]
  set arrival [get_property [lindex $points end] arrival]
  set required [expr {$::env(PATHS_DELAY) eq "max" ? $arrival + $slack : $arrival - $slack}]
  puts [format "%-19s slack %+.3f ns, %d cells, launch at %.3f ns, data at %.3f ns, required %.3f ns" \
          $class $slack $count [get_property [lindex $points 0] arrival] $arrival $required]
  puts "    from [get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"
  puts "    slowest: $slowest"
}
if {$failed} {
  exit 1
}
