#!/usr/bin/env tclsh
# ==============================================================================
# readback_wrapper.tcl    Registered wrapper around the block for read-back
# ==============================================================================

proc fail {message} {
  puts "FAIL views-readback: $message"
  exit 1
}

if {$argc != 4} {
  fail "usage: readback_wrapper.tcl NETLIST TOP WRAPPER MODE"
}
lassign $argv netlist top wrapper mode
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
if {![file readable $netlist]} {
  fail "missing $netlist"
}

# ------------------------------------------------------------------------------
# Block ports
# ------------------------------------------------------------------------------

# The header and the declarations that follow it are read line by line, so
# the body of a large netlist is never scanned.
set channel [open $netlist]
set port_list {}
set ports {}
set state before
while {[gets $channel line] >= 0} {
  if {$state eq "before"} {
    if {[regexp "^\\s*module\\s+$top\\s*\\((.*)$" $line -> rest]} {
      set state header
      set line $rest
    } else {
      continue
    }
  }
  if {$state eq "header"} {
    append port_list " $line"
    if {[string first ");" $line] >= 0} {
      set state declarations
    }
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;} $line \
         -> direction range msb lsb name]} {
    if {$range eq ""} {
      set msb -1
      set lsb -1
    }
    lappend ports [list $name $direction $msb $lsb]
  } elseif {[string trim $line] ne "" || [llength $ports] > 0} {
    break
  }
}
close $channel
if {$state eq "before"} {
  fail "no module $top in $netlist"
}
set port_list [string map {");" ""} $port_list]
set listed [lsort [regexp -all -inline {[A-Za-z_]\w*} $port_list]]
if {[llength $ports] == 0 || $listed ne [lsort [lmap port $ports {lindex $port 0}]]} {
  fail "ports of $top in $netlist do not match their declarations"
}

# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------

# Every port but the clocks gets a register on the clock of its interface.
# In mode func the ring ports are on ring_clk and all others on clk. In mode
# shift clk clocks every port, and ring_clk is a plain input. The ring inputs
# load their pins with up to 87 fF, so the launching registers are of drive 4
# to keep the slew inside the model's tables.
set launch_flop  sky130_fd_sc_hd__dfxtp_4
set capture_flop sky130_fd_sc_hd__dfxtp_1
set clocks [expr {$mode eq "shift" ? {clk} : {clk ring_clk}}]

set header {}
set declarations {}
set registers {}
set connections {}
foreach port $ports {
  lassign $port name direction msb lsb
  if {$direction eq "inout"} {
    fail "inout port $name"
  }
  set range [expr {$msb < 0 ? "" : "\[$msb:$lsb\] "}]
  lappend header $name
  lappend declarations "  $direction ${range}$name;"
  if {$name in $clocks} {
    lappend connections "    .$name\($name\)"
    continue
  }
  set clock [expr {$mode eq "func" && [string match ring_* $name] ? "ring_clk" : "clk"}]
  lappend declarations "  wire ${range}block_$name;"
  lappend connections "    .$name\(block_$name\)"
  set bits [list {}]
  if {$msb >= 0} {
    set bits {}
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend bits $bit
    }
  }
  foreach bit $bits {
    set index [expr {$bit eq "" ? "" : "\[$bit\]"}]
    set suffix [expr {$bit eq "" ? "" : "_$bit"}]
    if {$direction eq "input"} {
      lappend registers "  $launch_flop launch_$name$suffix (.CLK($clock), .D($name$index), .Q(block_$name$index));"
    } else {
      lappend registers "  $capture_flop capture_$name$suffix (.CLK($clock), .D(block_$name$index), .Q($name$index));"
    }
  }
}

set channel [open $wrapper w]
puts $channel "module ${top}_readback ([join $header {, }]);"
puts $channel [join $declarations "\n"]
puts $channel ""
puts $channel [join $registers "\n"]
puts $channel ""
puts $channel "  $top u_block ("
puts $channel [join $connections ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel
puts "readback_wrapper: ${top}_readback of mode $mode with [llength $registers] registers in $wrapper"
