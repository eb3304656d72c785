# ==============================================================================
# plan_rehearsal.tcl    Edit list of the metal-only rehearsal
# ==============================================================================

# For each unit, the working cell of a spare function on a path into that
# unit whose nearest free spare of the same function is closest. Paths must
# keep PLAN_MARGIN ns of setup at ss, since the spare adds wire to them.

foreach name {PLAN_DEF PLAN_LEFS PLAN_LIBS PLAN_SPEF PLAN_SDC PLAN_MARGIN PLAN_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR plan-rehearsal: $name is not set"
    exit 1
  }
}

foreach lef $::env(PLAN_LEFS) {
  read_lef $lef
}
foreach lib $::env(PLAN_LIBS) {
  read_liberty $lib
}
read_def $::env(PLAN_DEF)
read_spef $::env(PLAN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PLAN_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Units by the register names of their endpoints
set units {
  lane   {g_lane*}
  window {u_window.*}
  ring   {u_ring.*}
}
# Gates of two inputs or more, from synthesis, not repair buffers
set functions {nand2 nor2 a21oi o21ai mux2 xor2}

proc function_of {master} {
  regsub {^sky130_fd_sc_hd__} [regsub {_[0-9]+$} [$master getName] {}] {}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName]] && [function_of [$inst getMaster]] in $functions} {
    lappend spares $inst
  }
}

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

# A working cell qualifies if no pin of it is on a port, a clock, a
# synchronizer's net or an open net, and its output drives only cell inputs
proc qualifies {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 ||
        [$net getSigType] ne "SIGNAL" || [string match *stage1* [$net getName]]} {
      return 0
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [[$load getMTerm] getSigType] eq "CLOCK"} {
          return 0
        }
      }
    }
  }
  return 1
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Working cells of each spare function in tiles of 40 um. A spare of drive 2
# stands in for a cell of drive 2 at most.
set tile [expr {40 * $dbu}]
set tiles [dict create]
foreach inst [$block getInsts] {
  set function [function_of [$inst getMaster]]
  if {![regexp {^_[0-9]+_$} [$inst getName]] || $function ni $functions ||
      ![regexp {_([0-9]+)$} [[$inst getMaster] getName] -> drive] || $drive > 2} {
    continue
  }
  lassign [centre $inst] x y
  dict lappend tiles [list $function [expr {$x / $tile}] [expr {$y / $tile}]] [list $inst $x $y]
}

set chosen [dict create]
set used {}
foreach {unit pattern} $units {
  set best {}
  foreach spare $spares {
    if {$spare in $used} {
      continue
    }
    set function [function_of [$spare getMaster]]
    lassign [centre $spare] spare_x spare_y
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list $function [expr {$spare_x / $tile + $dx}] [expr {$spare_y / $tile + $dy}]]
        if {[dict exists $tiles $key]} {
          lappend near {*}[dict get $tiles $key]
        }
      }
    }
    foreach entry $near {
      lassign $entry inst x y
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$distance > $tile || ($best ne {} && $distance >= [lindex $best 0])} {
        continue
      }
      if {![qualifies $inst]} {
        continue
      }
      set pin "[$inst getName]/[[[output_of $inst] getMTerm] getName]"
      set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -sort_by_slack] 0]
      if {$path eq "" || [get_property $path slack] < $::env(PLAN_MARGIN)} {
        continue
      }
      set endpoint [get_full_name [get_property $path endpoint]]
      if {![string match $pattern $endpoint]} {
        continue
      }
      set best [list $distance $inst $spare [get_property $path slack] $endpoint]
    }
  }
  if {$best eq {}} {
    puts "ERROR plan-rehearsal: no working cell of a spare function near a spare for the $unit"
    exit 1
  }
  dict set chosen $unit $best
  lappend used [lindex $best 2]
}

# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------

set channel [open $::env(PLAN_FILE) w]
puts $channel "# Metal-only rehearsal: working cells replaced by the nearest spares of the same function"
puts $channel "# Generated by scripts/plan_rehearsal.tcl from [file tail $::env(PLAN_DEF)]"
puts $channel "# Lines: instance/pin, its net now (- for open), its new net"
set nets {}
dict for {unit entry} $chosen {
  lassign $entry distance inst spare slack endpoint
  set group [regsub {_[a-z0-9]+_[0-9]+$} [$spare getName] {}]
  set new_net eco_[$spare getName]
  puts $channel ""
  puts $channel [format "# %s: %s (%s) by %s, %.1f um apart, path to %s at %+.3f ns" $unit [$inst getName] \
    [[$inst getMaster] getName] [$spare getName] [expr {$distance / double($dbu)}] $endpoint $slack]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      puts $channel [format "%-36s %-32s %s" [$spare getName]/[$mterm getName] ${group}_tie_lo [[$iterm getNet] getName]]
      lappend nets [[$iterm getNet] getName]
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT"} {
      puts $channel [format "%-36s %-32s %s" [$spare getName]/[$mterm getName] - $new_net]
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm} {
          puts $channel [format "%-36s %-32s %s" [[$load getInst] getName]/[[$load getMTerm] getName] \
            [[$iterm getNet] getName] $new_net]
        }
      }
      lappend nets [[$iterm getNet] getName] $new_net
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      puts $channel [format "%-36s %-32s %s" [$inst getName]/[$mterm getName] [[$iterm getNet] getName] ${group}_tie_lo]
    }
  }
  lappend nets ${group}_tie_lo
  puts [format "%-7s %s (%s) by %s, %.1f um, path to %s at %+.3f ns" $unit [$inst getName] \
    [[$inst getMaster] getName] [$spare getName] [expr {$distance / double($dbu)}] $endpoint $slack]
}
close $channel
puts "[llength [lsort -unique $nets]] nets touched: [join [lsort -unique $nets] {, }]"
