# ==============================================================================
# readback_block.tcl    Port timing of the routed block at one corner
# ==============================================================================

foreach name {READBACK_MODE READBACK_LEFS READBACK_LIBS READBACK_DEF READBACK_SPEF READBACK_SDC \
              READBACK_LOAD READBACK_SLEWS READBACK_TABLE} {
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
foreach path [concat $::env(READBACK_LEFS) $::env(READBACK_LIBS) $::env(READBACK_DEF) \
                $::env(READBACK_SPEF) $::env(READBACK_SDC) $::env(READBACK_SLEWS)] {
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
read_def $::env(READBACK_DEF)
read_spef $::env(READBACK_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc $::env(READBACK_SDC)

# Each port is launched or sampled right at the clock port, with the slew
# that the wrapper's register gives and the load that the wrapper hangs on
# it, so that both sides time the same arcs. In mode shift every port is on
# clk, ring_clk among the inputs.
set slews [dict create]
set channel [open $::env(READBACK_SLEWS)]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
    puts "FAIL views-readback: unparsed line in $::env(READBACK_SLEWS): $line"
    exit 1
  }
  dict set slews [lindex $line 0] [lrange $line 1 2]
}
close $channel

# The wrapper's capturing register adds its input to each output's load.
set register_pin [lindex [get_lib_pins */sky130_fd_sc_hd__dfxtp_1/D] 0]
set load [expr {$::env(READBACK_LOAD) + [get_property $register_pin capacitance]}]

proc port_clock {name} {
  expr {$::mode eq "func" && [string match ring_* $name] ? "ring_clk" : "clk"}
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
unset_input_delay $inputs
unset_output_delay $outputs
foreach port $inputs {
  set name [get_full_name $port]
  if {![dict exists $slews $name]} {
    puts "FAIL views-readback: no wrapper slew for $name"
    exit 1
  }
  lassign [dict get $slews $name] rise fall
  set clock [port_clock $name]
  set_input_transition -rise $rise $port
  set_input_transition -fall $fall $port
  set_input_delay 0 -clock $clock $port
}
foreach port $outputs {
  set clock [port_clock [get_full_name $port]]
  set_load $load $port
  set_output_delay 0 -clock $clock $port
}
set_clock_latency -source 0 [all_clocks]

# The models leave the clock uncertainty to the chip's own constraints.
set_clock_uncertainty 0 [all_clocks]

# ------------------------------------------------------------------------------
# Port timing
# ------------------------------------------------------------------------------

# With the input launched at the clock edge, an input's setup time before the
# capturing edge is the period less the slack, and its hold time after the
# edge is the negated hold slack.
proc check_time {port delay clock} {
  set worst ""
  foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 8 -endpoint_path_count 8] {
    set endpoint_clock [get_property $path endpoint_clock]
    if {$endpoint_clock in {"" NULL} || [get_property $endpoint_clock name] ne $clock} {
      continue
    }
    set slack [get_property $path slack]
    if {$delay eq "max"} {
      set value [expr {[get_property [get_clocks $clock] period] - $slack}]
    } else {
      set value [expr {-$slack}]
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

# An output's time is the arrival of its latest or earliest path
proc arrival_time {port delay} {
  set path [lindex [find_timing_paths -to $port -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    return none
  }
  return [format %.4f [get_property [lindex [get_property $path points] end] arrival]]
}

set table [open $::env(READBACK_TABLE) w]
foreach port $inputs {
  set name [get_full_name $port]
  set clock [port_clock $name]
  puts $table "$name setup $clock [check_time $port max $clock]"
  puts $table "$name hold $clock [check_time $port min $clock]"
}
foreach port $outputs {
  set name [get_full_name $port]
  set clock [port_clock $name]
  set late [arrival_time $port max]
  set early [arrival_time $port min]
  puts $table "$name late $clock $late"
  puts $table "$name early $clock $early"
}
close $table
puts "views-readback: block timing of [expr {[llength $inputs] + [llength $outputs]}] ports in mode $mode in $::env(READBACK_TABLE)"
