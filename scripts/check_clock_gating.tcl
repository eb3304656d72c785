# ==============================================================================
# check_clock_gating.tcl    Share of flops behind a clock gate
# ==============================================================================

foreach name {GATING_DEF GATING_LEFS GATING_MIN_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL clock-gating: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(GATING_DEF) $::env(GATING_LEFS)] {
  if {![file readable $path]} {
    puts "FAIL clock-gating: missing $path"
    exit 1
  }
}
set bar $::env(GATING_MIN_PCT)

foreach lef $::env(GATING_LEFS) {
  read_lef $lef
}
read_def $::env(GATING_DEF)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock sources
# ------------------------------------------------------------------------------

# A clock net is gated when a gate output (GCLK) drives it through buffers and
# inverters only, and free when it reaches a port that way. A clock mux is
# gated only when both of its clock inputs are. Any other driver is counted
# apart and fails the check, because the walk cannot tell what it does.
set source [dict create]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_source {net} {
  global source
  if {$net eq "NULL"} {
    return open
  }
  if {[dict exists $source $net]} {
    return [dict get $source $net]
  }
  set kind other
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set kind [expr {[llength [$net getBTerms]] > 0 ? "free" : "open"}]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set kind gated
    } elseif {[regexp {__conb_\d+$} $master]} {
      set kind tied
    } elseif {[regexp {__(buf|clkbuf|bufbuf|clkinv|inv|bufinv|clkinvlp)_\d+$} $master]} {
      set kind [clock_source [[$inst findITerm A] getNet]]
    } elseif {[regexp {__mux2i?_\d+$} $master]} {
      set first  [clock_source [[$inst findITerm A0] getNet]]
      set second [clock_source [[$inst findITerm A1] getNet]]
      set kind [expr {$first eq $second ? $first : ($first eq "gated" ? $second : $first)}]
    }
  }
  dict set source $net $kind
  return $kind
}

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

# Spare flops have their clock on their group's tie and clock nothing, so
# they are counted apart and left out of the share. A working flop with a
# tied clock is a fault.
set counts [dict create gated 0 free 0 open 0 other 0 tied 0]
set spares 0
set free_groups [dict create]
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  if {[$inst findITerm Q] eq "NULL" && [$inst findITerm Q_N] eq "NULL"} {
    continue
  }
  set kind [clock_source [$clock getNet]]
  if {$kind eq "tied" && [string match spare_g* [$inst getName]]} {
    incr spares
    continue
  }
  dict incr counts $kind
  if {$kind eq "free"} {
    regsub -all {\\?\[\d+\\?\]} [$inst getName] {[*]} group
    regsub {\$.*$} $group {} group
    dict incr free_groups $group
  } elseif {$kind ne "gated"} {
    lappend strays "[$inst getName] ($kind)"
  }
}

set total 0
dict for {kind count} $counts {
  incr total $count
}
if {$total == 0} {
  puts "FAIL clock-gating: no flop found in [file tail $::env(GATING_DEF)]"
  exit 1
}
set share [expr {100.0 * [dict get $counts gated] / $total}]

puts "Flops on the free clock, by register:"
foreach {group count} [lsort -integer -decreasing -stride 2 -index 1 $free_groups] {
  puts [format "  %6d  %s" $count $group]
}

set figure "[format %.2f $share]% of $total flops behind a clock gate, [dict get $counts free] on a free clock, $spares spare flops with a tied clock left out"
if {[llength $strays] > 0} {
  puts "FAIL clock-gating: $figure, [llength $strays] behind cells that are no buffer, gate or mux: [join [lrange $strays 0 4] {, }]"
  exit 1
}
if {$share < $bar} {
  puts "FAIL clock-gating: $figure, under $bar%"
  exit 1
}
puts "PASS clock-gating: $figure, bar $bar%"
