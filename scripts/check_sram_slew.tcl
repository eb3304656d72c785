# ==============================================================================
# check_sram_slew.tcl    Slew at the SRAM inputs on extracted wires
# ==============================================================================

foreach name {SLEW_DEF SLEW_LEFS SLEW_LIBS SLEW_SPEF SLEW_SDC SLEW_MASTER SLEW_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL sram-slew: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(SLEW_DEF) $::env(SLEW_LEFS) $::env(SLEW_LIBS) $::env(SLEW_SPEF) $::env(SLEW_SDC)] {
  if {![file readable $path]} {
    puts "FAIL sram-slew: missing $path"
    exit 1
  }
}
set limit $::env(SLEW_LIMIT)

foreach lef $::env(SLEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_def $::env(SLEW_DEF)
read_sdc $::env(SLEW_SDC)
read_spef $::env(SLEW_SPEF)

# ------------------------------------------------------------------------------
# Input pins of every SRAM
# ------------------------------------------------------------------------------

# Sign-off holds these pins to the SDC's limit for the whole design, since the
# view's own limit is one that no cell meets, so their own limit is held here.
set pins 0
set over {}
set worst_slew 0.0
set worst_pin ""
foreach cell [get_cells -quiet -filter "ref_name == $::env(SLEW_MASTER)" *] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      puts "FAIL sram-slew: no slew at $name ($slew)"
      exit 1
    }
    incr pins
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      lappend over "$name [format %.3f $slew]"
    }
  }
}
if {$pins == 0} {
  puts "FAIL sram-slew: no $::env(SLEW_MASTER) input pin in [file tail $::env(SLEW_DEF)]"
  exit 1
}

set figure "$pins SRAM input pins, worst [format %.3f $worst_slew] ns at $worst_pin"
if {[llength $over] > 0} {
  puts "FAIL sram-slew: $figure, [llength $over] over $limit ns: [lrange $over 0 4]"
  exit 1
}
puts "PASS sram-slew: $figure, limit $limit ns"
