# ==============================================================================
# readback_powered.tcl    Powered netlist against the final layout
# ==============================================================================

proc fail {message} {
  puts "FAIL views-readback: powered netlist, $message"
  exit 1
}

foreach name {READBACK_LEFS READBACK_DEF READBACK_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(READBACK_LEFS) $::env(READBACK_DEF) $::env(READBACK_NETLIST)] {
  if {![file readable $path]} {
    fail "missing $path"
  }
}

foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
read_def $::env(READBACK_DEF)
set block [ord::get_db_block]

# DEF escapes brackets in names, and Verilog marks escaped names with a
# leading backslash and a closing space, so both are compared without them.
proc plain {name} {
  string map {\\ ""} [string trim $name]
}

# ------------------------------------------------------------------------------
# Supply nets and supply pins
# ------------------------------------------------------------------------------

# The block's VDD and VSS are its special nets of use POWER and GROUND, and
# each supply pin of a master goes to the one of its LEF use.
set supply_net [dict create]
foreach net [$block getNets] {
  set use [$net getSigType]
  if {[$net isSpecial] && $use in {POWER GROUND}} {
    if {[dict exists $supply_net $use]} {
      fail "the layout has more than one net of use $use"
    }
    dict set supply_net $use [plain [$net getName]]
  }
}
foreach use {POWER GROUND} {
  if {![dict exists $supply_net $use]} {
    fail "the layout has no net of use $use"
  }
}

set supply_pins [dict create]
set master_pins [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      lappend pins [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName] [$mterm getSigType]
      }
    }
    dict set master_pins [$master getName] $pins
    dict set supply_pins [$master getName] $supplies
  }
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Fill cells hold no device and the powered netlist leaves them out.
set layout_master [dict create]
set layout_nets [dict create]
set fill [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {__fill_\d+$} $master]} {
    dict set fill $name $master
    continue
  }
  dict set layout_master $name $master
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [plain [$net getName]]
    }
  }
  dict set layout_nets $name $nets
}

set layout_ports [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  dict set layout_ports [plain [$bterm getName]] [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
}

# ------------------------------------------------------------------------------
# Powered netlist
# ------------------------------------------------------------------------------

set channel [open $::env(READBACK_NETLIST)]
set text [read $channel]
close $channel

set top [$block getName]
set start [string first "module $top (" $text]
set end [string first "\nendmodule" $text $start]
if {$start < 0 || $end < 0} {
  fail "no module $top in $::env(READBACK_NETLIST)"
}
set statements [split [string range $text $start $end] ";"]
if {[string trim [lindex $statements end]] ne ""} {
  fail "unparsed text before endmodule: [string range [string trim [lindex $statements end]] 0 80]"
}

# Bits of every declared port
proc declared_bits {range name} {
  if {$range eq ""} {
    return [list $name]
  }
  lassign [split [string trim $range {[]}] :] msb lsb
  set bits {}
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set netlist_ports [dict create]
set assigns [dict create]
set netlist_master [dict create]
set netlist_nets [dict create]
set netlist_supplies [dict create]
set connection_problems {}
set supply_problems {}
set pin_count 0
set supply_count 0

foreach statement [lrange $statements 1 end-1] {
  set statement [string trim $statement]
  if {[regexp {^(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)$} $statement -> direction range name]} {
    foreach bit [declared_bits [string trim $range] $name] {
      dict set netlist_ports $bit $direction
    }
    continue
  }
  if {[regexp {^wire\s} $statement]} {
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> port net]} {
    dict set assigns [plain $port] [plain $net]
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master name connections]} {
    fail "unparsed statement: [string range $statement 0 80]"
  }
  set name [plain $name]
  if {![dict exists $master_pins $master]} {
    fail "$name is of $master, which no LEF holds"
  }
  if {[dict exists $netlist_master $name]} {
    fail "$name appears twice"
  }
  dict set netlist_master $name $master

  # Pins, with each bus given as a concatenation from its highest bit down
  set nets [dict create]
  set pattern {\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(,|$)}
  set matched [regexp -all -inline $pattern $connections]
  if {[string trim [regsub -all $pattern $connections ""]] ne ""} {
    fail "unparsed connections of $name"
  }
  foreach {whole pin expression separator} $matched {
    if {$expression eq ""} {
      continue
    }
    if {[string index $expression 0] eq "\{"} {
      set elements [split [string trim $expression "{}"] ,]
      set width [llength $elements]
      foreach element $elements {
        incr width -1
        dict set nets "$pin\[$width\]" [plain $element]
      }
    } else {
      dict set nets $pin [plain $expression]
    }
  }
  foreach pin [dict keys $nets] {
    if {$pin ni [dict get $master_pins $master]} {
      fail "$name has no pin $pin on $master"
    }
  }

  set supplies [dict get $supply_pins $master]
  foreach {pin use} $supplies {
    set expected [dict get $supply_net $use]
    set found [expr {[dict exists $nets $pin] ? [dict get $nets $pin] : "nothing"}]
    incr supply_count
    if {$found ne $expected} {
      lappend supply_problems "$name/$pin (use $use) on $found, $expected expected"
    }
    dict unset nets $pin
  }
  dict set netlist_nets $name $nets
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set port_problems {}
foreach port [lsort -dictionary [lsort -unique [concat [dict keys $layout_ports] [dict keys $netlist_ports]]]] {
  if {![dict exists $netlist_ports $port]} {
    lappend port_problems "port $port is in the layout only"
  } elseif {![dict exists $layout_ports $port]} {
    lappend port_problems "port $port is in the powered netlist only"
  }
}

# A port is on the net of its own name unless an assign names another.
foreach port [lsort -dictionary [dict keys $layout_ports]] {
  set net [dict get $layout_ports $port]
  if {$net in [dict values $supply_net] || ![dict exists $netlist_ports $port]} {
    continue
  }
  set found [expr {[dict exists $assigns $port] ? [dict get $assigns $port] : $port}]
  if {$found ne $net} {
    lappend connection_problems "port $port on $found in the powered netlist and $net in the layout"
  }
}
foreach port [dict keys $assigns] {
  if {![dict exists $layout_ports $port]} {
    lappend connection_problems "assign to $port, which is no port of the layout"
  }
}

set missing {}
set extra {}
set master_problems {}
foreach name [lsort -dictionary [dict keys $layout_master]] {
  if {![dict exists $netlist_master $name]} {
    lappend missing "$name ([dict get $layout_master $name])"
  }
}
foreach name [lsort -dictionary [dict keys $netlist_master]] {
  set master [dict get $netlist_master $name]
  if {[dict exists $fill $name]} {
    lappend extra "$name ($master), a fill cell"
    continue
  }
  if {![dict exists $layout_master $name]} {
    lappend extra "$name ($master)"
    continue
  }
  if {[dict get $layout_master $name] ne $master} {
    lappend master_problems "$name is [dict get $layout_master $name] in the layout and $master in the powered netlist"
    continue
  }
  set layout_pins [dict get $layout_nets $name]
  set netlist_pins [dict get $netlist_nets $name]
  foreach pin [lsort -dictionary [lsort -unique [concat [dict keys $layout_pins] [dict keys $netlist_pins]]]] {
    set expected [expr {[dict exists $layout_pins $pin] ? [dict get $layout_pins $pin] : "nothing"}]
    set found [expr {[dict exists $netlist_pins $pin] ? [dict get $netlist_pins $pin] : "nothing"}]
    incr pin_count
    if {$found ne $expected} {
      lappend connection_problems "$name/$pin on $found in the powered netlist and $expected in the layout"
    }
  }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set failures {}
foreach {problems summary} [list \
    $port_problems       "ports differ from the layout's" \
    $missing             "layout cells missing from the powered netlist" \
    $extra               "cells of the powered netlist not in the layout" \
    $master_problems     "cells of another master than in the layout" \
    $connection_problems "connections differ from the layout's" \
    $supply_problems     "supply pins off the net that their LEF use gives"] {
  if {[llength $problems] > 0} {
    foreach problem [lrange $problems 0 4] {
      puts "  $problem"
    }
    lappend failures "[llength $problems] $summary, first: [lindex $problems 0]"
  }
}
foreach failure $failures {
  puts "FAIL views-readback: powered netlist, $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts [format "PASS views-readback: powered netlist, %d cells and %d signal pins as in the layout, %d supply pins on %s and %s, %d fill cells left out" \
        [dict size $netlist_master] $pin_count $supply_count [dict get $supply_net POWER] \
        [dict get $supply_net GROUND] [dict size $fill]]
