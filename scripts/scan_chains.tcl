# ==============================================================================
# scan_chains.tcl    Scan chain lengths and polarity from a layout
# ==============================================================================

foreach name {CHAINS_DEF CHAINS_LEFS CHAINS_FILE CHAINS_COUNT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL scan-chains: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(CHAINS_DEF) $::env(CHAINS_LEFS)] {
  if {![file readable $path]} {
    puts "FAIL scan-chains: missing $path"
    exit 1
  }
}

foreach lef $::env(CHAINS_LEFS) {
  read_lef $lef
}
read_def $::env(CHAINS_DEF)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Walk
# ------------------------------------------------------------------------------

# Repair may put buffers and inverters on a scan link; anything else there is
# a fault of the stitching.
proc step_kind {master} {
  set name [$master getName]
  if {[regexp {__(clkinv|inv|bufinv|clkinvlp)_\d+$} $name]} {
    return invert
  }
  if {[regexp {__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} $name]} {
    return pass
  }
  return other
}

# The scan inputs and scan_out ports behind net, through buffers and
# inverters, each with the inversions on its way. A flop output also feeds
# logic, so every branch is searched and exactly one end must be found.
proc next_links {net} {
  set found {}
  set queue [list $net 0]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [$inst findITerm SCE] ne "NULL"} {
        lappend found [list flop $inst $inverted]
        continue
      }
      switch [step_kind [$inst getMaster]] {
        pass   { lappend queue [[$inst findITerm X] getNet] $inverted }
        invert { lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}] }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set lines {}
set order {}
set problems {}
for {set chain 0} {$chain < $::env(CHAINS_COUNT)} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set inverted 0
  set seen [dict create]
  while 1 {
    set links [next_links $net]
    if {[llength $links] != 1} {
      lappend problems "chain $chain reaches [llength $links] links after $length flops"
      break
    }
    lassign [lindex $links 0] kind object flips
    set inverted [expr {$inverted ^ $flips}]
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at [$object getName]"
      }
      lappend lines "chain $chain $length $inverted"
      break
    }
    if {[dict exists $seen $object]} {
      lappend problems "chain $chain meets [$object getName] twice"
      break
    }
    dict set seen $object 1
    incr length
    lappend order [list $chain $length $inverted [string map {\\ {}} [$object getName]]]
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL" && [$object findITerm Q_N] ne "NULL"} {
      set net [[$object findITerm Q_N] getNet]
      set inverted [expr {!$inverted}]
    }
    if {$net eq "NULL"} {
      lappend problems "chain $chain stops at [$object getName], whose outputs are open"
      break
    }
  }
}

if {[llength $problems] > 0} {
  puts "FAIL scan-chains: [join [lrange $problems 0 4] {; }]"
  exit 1
}

set channel [open $::env(CHAINS_FILE) w]
puts $channel [join $lines "\n"]
close $channel

# Flop order for the tester, from scan_in to scan_out. The inversion is that
# of the scan data at the flop against scan_in.
if {[info exists ::env(CHAINS_ORDER)] && $::env(CHAINS_ORDER) ne ""} {
  set channel [open $::env(CHAINS_ORDER) w]
  foreach line $lines {
    lassign $line - chain length inverted
    puts $channel "# chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\], output inverted $inverted"
  }
  puts $channel [format "# %-5s %-8s %-8s %s" chain position inverted instance]
  foreach flop $order {
    puts $channel [format "  %-5s %-8s %-8s %s" {*}$flop]
  }
  close $channel
}
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [[$inst getMaster] isSequential]} {
    incr spares
  }
}
puts "PASS scan-chains: [llength $lines] chains traced in [file tail $::env(CHAINS_DEF)], $spares spare flops outside them"
foreach line $lines {
  puts "  $line"
}
