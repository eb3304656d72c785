# ==============================================================================
# eco_misses.tcl    Slew, capacitance and fanout misses of a routed layout
# ==============================================================================

# The router's timer reads these limits at the far ends of long nets as met,
# up to 0.5 ns short of OpenROAD's slew on the same parasitics, so the misses
# are read here and the ECO repairs what this list names.
foreach lef $::env(MISSES_LEFS) {
  read_lef $lef
}
foreach lib $::env(MISSES_LIBS) {
  read_liberty $lib
}
read_def $::env(MISSES_DEF)
read_sdc $::env(MISSES_SDC)
read_spef $::env(MISSES_SPEF)

with_output_to_variable report {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ------------------------------------------------------------------------------
# Load pins and their drivers
# ------------------------------------------------------------------------------

set channel [open $::env(MISSES_FILE) w]
set count 0
foreach line [split $report "\n"] {
  if {![string match *(VIOLATED)* $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
    utl::error FLW 973 "unparsed line in the limit report: $line"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      utl::error FLW 974 "no pin or port $name in the layout"
    }
    set net [get_nets -quiet -of_objects $port]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set driver_name [expr {$driver eq "" ? "port" : [get_full_name [get_cells -of_objects $driver]]}]
  puts $channel [list $driver_name $name]
  incr count
}
close $channel
puts "eco_misses: $count pins over their limits"
