# ==============================================================================
# sram_clock_report.tcl    SRAM clock pins against their lanes' flops
# ==============================================================================

foreach name {REPORT_DEF REPORT_LEFS REPORT_LIBS REPORT_SPEF REPORT_SDC REPORT_MASTER REPORT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR sram-clock: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(REPORT_DEF) $::env(REPORT_LEFS) $::env(REPORT_LIBS) $::env(REPORT_SPEF) \
                     $::env(REPORT_SDC)] {
  if {![file readable $path]} {
    puts "ERROR sram-clock: missing $path"
    exit 1
  }
}

foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_def $::env(REPORT_DEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)

# ------------------------------------------------------------------------------
# Arrivals by lane
# ------------------------------------------------------------------------------

# Clock arrival at the pin, late for the slow corner and early for the fast
proc arrival {pin} {
  set value [get_property $pin [expr {$::env(REPORT_CORNER) eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]]
  if {![string is double -strict $value]} {
    puts "ERROR sram-clock: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return $value
}

set flops  [dict create]
set srams  [dict create]
foreach cell [get_cells *] {
  if {![regexp {^g_lane\[(\d)\]\.} [get_full_name $cell] -> lane]} {
    continue
  }
  if {[get_property $cell ref_name] eq $::env(REPORT_MASTER)} {
    dict lappend srams $lane $cell
    continue
  }
  set clock [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {$clock ne ""} {
    dict lappend flops $lane [arrival $clock]
  }
}

puts [format "%-6s %-34s %8s %8s %8s %8s %8s" Lane "SRAM clock pin" Arrival "Flops min" "mean" "max" "Slew"]
set lanes 0
for {set lane 0} {$lane < 4} {incr lane} {
  if {![dict exists $flops $lane] || ![dict exists $srams $lane]} {
    puts "ERROR sram-clock: lane $lane has no flop clock pins or no SRAMs"
    exit 1
  }
  set times [dict get $flops $lane]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  foreach cell [dict get $srams $lane] {
    foreach pin [get_pins -of_objects $cell -filter "name =~ clk*"] {
      set name [join [lrange [split [get_full_name $pin] .] end-1 end] .]
      puts [format "%-6d %-34s %8.3f %8.3f %8.3f %8.3f %8.3f" $lane $name [arrival $pin] $low $mean $high \
              [get_property $pin slew_max]]
    }
  }
  incr lanes
}
puts "sram-clock: $lanes lanes reported at the $::env(REPORT_CORNER) corner"
