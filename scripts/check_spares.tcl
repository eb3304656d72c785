# ==============================================================================
# check_spares.tcl    Spare-cell groups against their plan
# ==============================================================================

set failures 0

proc result {check ok message} {
  if {$ok} {
    puts "PASS $check: $message"
  } else {
    puts "FAIL $check: $message"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    puts "FAIL spares: $::failures items failed"
    exit 1
  }
  puts "PASS spares: every group whole, tied, unloaded and in reach"
  exit 0
}

proc listed {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return [join $shown {, }]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set missing {}
foreach name {SPARES_DEF SPARES_LEFS SPARES_PLAN SPARES_REACH_UM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing $name
  } else {
    foreach path [expr {$name eq "SPARES_REACH_UM" ? {} : $::env($name)}] {
      if {![file readable $path]} {
        lappend missing $path
      }
    }
  }
}
if {[llength $missing] > 0} {
  result inputs 0 "missing [join $missing {, }]"
  finish
}

foreach lef $::env(SPARES_LEFS) {
  read_lef $lef
}
read_def $::env(SPARES_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Plan lines: group, instance, master, x, y, orient
set plan [dict create]
set channel [open $::env(SPARES_PLAN)]
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is integer -strict [lindex $fields 3]] ||
      ![string is integer -strict [lindex $fields 4]]} {
    result inputs 0 "$::env(SPARES_PLAN) line $number: unparsed line"
    finish
  }
  lassign $fields group name master x y orient
  dict lappend plan $group [list $name $master $x $y $orient]
}
close $channel
if {[dict size $plan] == 0} {
  result inputs 0 "$::env(SPARES_PLAN) plans no group"
  finish
}
result inputs 1 "[file tail $::env(SPARES_DEF)], [dict size $plan] groups planned"

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# A group is whole if every planned cell stands at its planned site and is
# fixed there
set whole {}
set broken {}
set planned_names [dict create]
set spare_area 0
dict for {group cells} $plan {
  set problems {}
  foreach cell $cells {
    lassign $cell name master x y orient
    dict set planned_names $name $group
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name missing"
      continue
    }
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend problems "$name moved"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
  }
  if {[llength $problems] == 0} {
    lappend whole $group
  } else {
    lappend broken "$group ([join $problems {, }])"
  }
}
result groups [expr {[llength $broken] == 0}] \
  "[llength $whole] of [dict size $plan] groups whole, fixed at their planned sites[expr {[llength $broken] ? ": [listed $broken]" : ""}]"

set unplanned {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && ![dict exists $planned_names [$inst getName]]} {
    lappend unplanned [$inst getName]
  }
}
result plan [expr {[llength $unplanned] == 0}] \
  "[expr {[llength $unplanned] ? "spare cells outside the plan: [listed $unplanned]" : "no spare cell outside the plan"}]"

# ------------------------------------------------------------------------------
# Ties and loads
# ------------------------------------------------------------------------------

# Every input of a spare is on its group's tie-low net, which the group's tie
# cell drives and nothing outside the group loads. Every output is open.
set untied {}
set loaded {}
set inputs 0
set outputs 0
dict for {group cells} $plan {
  set tie_net [$block findNet ${group}_tie_lo]
  set tie [$block findInst ${group}_tie]
  set tie_ok [expr {$tie_net ne "NULL" && $tie ne "NULL" && [[$tie findITerm LO] getNet] eq $tie_net}]
  if {!$tie_ok} {
    lappend untied "$group has no tie-low net from ${group}_tie"
  }
  foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin "[$inst getName]/[$mterm getName]"
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
        if {!$tie_ok || $net ne $tie_net} {
          lappend untied "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      } elseif {$inst ne $tie || [$mterm getName] ne "LO"} {
        incr outputs
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend loaded "$pin drives [$net getName]"
        }
      }
    }
  }
  if {$tie_ok} {
    foreach iterm [$tie_net getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $planned_names $name] || [dict get $planned_names $name] ne $group} {
        lappend loaded "${group}_tie/LO drives $name/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength [$tie_net getBTerms]] > 0} {
      lappend loaded "${group}_tie/LO drives a port"
    }
  }
}
result ties [expr {[llength $untied] == 0}] \
  "$inputs spare inputs[expr {[llength $untied] ? ", untied: [listed $untied]" : ", each on its group's tie-low net"}]"
result loads [expr {[llength $loaded] == 0}] \
  "$outputs spare outputs[expr {[llength $loaded] ? ", loaded: [listed $loaded]" : ", none loaded"}]"

# ------------------------------------------------------------------------------
# Reach and area
# ------------------------------------------------------------------------------

# Distance, Manhattan, from each flip-flop's centre to the centre of the
# nearest whole group. Spare flops are not counted as registers.
set centres {}
foreach group $whole {
  set x0 {}
  foreach cell [dict get $plan $group] {
    set box [[$block findInst [lindex $cell 0]] getBBox]
    lappend x0 [$box xMin] [$box xMax]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend centres [list [expr {([tcl::mathfunc::min {*}$x0] + [tcl::mathfunc::max {*}$x0]) / 2}] $y]
}

set distances {}
set worst_register ""
set worst 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__s?e?df[a-z]*_[0-9]+$} $master] || [dict exists $planned_names [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq {}} {
    continue
  }
  lappend distances $nearest
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register [$inst getName]
  }
}
set distances [lsort -integer $distances]
set count [llength $distances]
if {$count == 0} {
  result reach 0 "no flip-flop and whole group to measure"
} else {
  set p99 [lindex $distances [expr {int(ceil(0.99 * $count)) - 1}]]
  set p50 [lindex $distances [expr {int(ceil(0.50 * $count)) - 1}]]
  set limit [expr {$::env(SPARES_REACH_UM) * $dbu}]
  result reach [expr {$worst <= $limit}] [format \
    "%d flip-flops, nearest whole group median %.1f um, 99th percentile %.1f um, worst %.1f um (%s), limit %.0f um" \
    $count [expr {$p50 / double($dbu)}] [expr {$p99 / double($dbu)}] [expr {$worst / double($dbu)}] $worst_register \
    $::env(SPARES_REACH_UM)]
}

# Cell area counts every standard cell but fill and taps
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match CORE* [$master getType]]} {
    continue
  }
  if {[regexp {__(fill|tapvpwrvgnd)_[0-9]+$} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_count [llength [dict keys $planned_names]]
puts [format "REPORT area: %d spare cells of %.1f um2, %.2f%% of %.1f um2 of standard cells (fill and taps aside)" \
  $cell_count [expr {$spare_area / double($dbu) / $dbu}] [expr {100.0 * $spare_area / $cell_area}] \
  [expr {$cell_area / double($dbu) / $dbu}]]

finish
