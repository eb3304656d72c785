# ==============================================================================
# readback_model.tcl    Port timing of the block's Liberty in a wrapper
# ==============================================================================

foreach name {READBACK_MODE READBACK_LEFS READBACK_LIBS READBACK_WRAPPER READBACK_TOP READBACK_SDC \
              READBACK_LOAD READBACK_TABLE READBACK_SLEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL views-readback: $name is not set"
    exit 1
  }
}
set mode $::env(READBACK_MODE)
if {$mode ni {func shift}} {
  puts "FAIL views-readback: unknown mode $mode"
  exit 1
}
foreach path [concat $::env(READBACK_LEFS) $::env(READBACK_LIBS) $::env(READBACK_WRAPPER) \
                $::env(READBACK_SDC)] {
  if {![file readable $path]} {
    puts "FAIL views-readback: missing $path"
    exit 1
  }
}

foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_WRAPPER)
link_design $::env(READBACK_TOP)_readback

# ------------------------------------------------------------------------------
# Pins of the LEF against the Liberty
# ------------------------------------------------------------------------------

set master [[ord::get_db] findMaster $::env(READBACK_TOP)]
if {$master eq "NULL"} {
  puts "FAIL views-readback: no LEF macro $::env(READBACK_TOP)"
  exit 1
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}

# The Liberty lists each bus beside its bits, and only the bits are pins.
set lib_names [lmap pin [get_lib_pins */$::env(READBACK_TOP)/*] {get_property $pin name}]
set lib_bits {}
foreach name $lib_names {
  if {[lsearch -glob $lib_names "$name\\\[*"] < 0} {
    lappend lib_bits $name
  }
}
set missing_lib [lmap name $lef_pins {expr {$name in $lib_bits ? [continue] : $name}}]
set missing_lef [lmap name $lib_bits {expr {$name in $lef_pins ? [continue] : $name}}]
if {[llength $missing_lib] > 0 || [llength $missing_lef] > 0} {
  puts "FAIL views-readback: pins differ, LEF only: [lrange $missing_lib 0 4], Liberty only: [lrange $missing_lef 0 4]"
  exit 1
}
puts "views-readback: [llength $lef_pins] signal pins alike in LEF and Liberty"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The model's arcs hold the block's own clock tree, which the timer removes
# again under ideal clocks, so the wrapper propagates its clocks. In mode
# shift clk alone runs, and it clocks the ring ports too.
if {$mode eq "shift"} {
  set clocks {clk}
  create_clock -name clk -period 40.0 [get_ports clk]
} else {
  set clocks {clk ring_clk}
  create_clock -name clk -period 13.333 [get_ports clk]
  create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
  set_clock_groups -asynchronous -group clk -group ring_clk
}
set_propagated_clock [all_clocks]

# The chip's timing derates the model's delay arcs like any other cell's, so
# the wrapper takes the block's global derates from its SDC. The model's
# check arcs hold the block's own derates already.
set derates 0
set channel [open $::env(READBACK_SDC)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> kind value]} {
    set_timing_derate -$kind $value
    incr derates
  }
}
close $channel
if {$derates != 2} {
  puts "FAIL views-readback: $derates global derates in $::env(READBACK_SDC), 2 expected"
  exit 1
}

set output_nets [lmap pin [get_pins u_block/*] {
  expr {[get_property $pin direction] eq "output" ? [get_nets -of_objects $pin] : [continue]}
}]
set_load $::env(READBACK_LOAD) $output_nets

# ------------------------------------------------------------------------------
# Port timing
# ------------------------------------------------------------------------------

# An input's constraint is given as the model states it, the setup time before
# and the hold time after the clock edge at the block's pin.
proc check_time {pin delay clock} {
  set worst ""
  foreach path [find_timing_paths -to $pin -path_delay $delay -group_path_count 8 -endpoint_path_count 8] {
    set endpoint_clock [get_property $path endpoint_clock]
    if {$endpoint_clock in {"" NULL} || [get_property $endpoint_clock name] ne $clock} {
      continue
    }
    set slack [get_property $path slack]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {$delay eq "max"} {
      set value [expr {[get_property [get_clocks $clock] period] - ($arrival + $slack)}]
    } else {
      set value [expr {$arrival - $slack}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.4f $worst]
}

# An output that no arc reaches has an infinite arrival and reads none.
proc arrival_time {value} {
  expr {abs($value) == Inf ? "none" : [format %.4f $value]}
}

set table [open $::env(READBACK_TABLE) w]
set slews [open $::env(READBACK_SLEWS) w]
foreach pin [get_pins u_block/*] {
  set name [string map {u_block/ ""} [get_full_name $pin]]
  if {$name in $clocks} {
    continue
  }
  set clock [expr {$mode eq "func" && [string match ring_* $name] ? "ring_clk" : "clk"}]
  if {[get_property $pin direction] eq "input"} {
    puts $table "$name setup $clock [check_time $pin max $clock]"
    puts $table "$name hold $clock [check_time $pin min $clock]"
    puts $slews "$name [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
  } else {
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    puts $table "$name late $clock [arrival_time $late]"
    puts $table "$name early $clock [arrival_time $early]"
  }
}
close $table
close $slews
puts "views-readback: model timing of [llength [get_pins u_block/*]] pins in mode $mode in $::env(READBACK_TABLE)"
