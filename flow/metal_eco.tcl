# ==============================================================================
# metal_eco.tcl    Metal-only change: pin reconnections and their checks
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set step   $::env(ECO_STEP)
set record $::env(ECO_RECORD)

proc fail {message} {
  set channel [open $::env(ECO_REPORT) a]
  puts $channel "FAIL $message"
  close $channel
  utl::error FLW 990 $message
}

proc report {text} {
  set channel [open $::env(ECO_REPORT) a]
  puts $channel $text
  close $channel
}

proc spare_cell {inst} {
  expr {[string match spare_g* [$inst getName]] && ![string match spare_g*_tie [$inst getName]]}
}

proc tie_net {net} {
  expr {$net ne "NULL" && [string match spare_g*_tie_lo [$net getName]]}
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# Every cell with its master and site, and every net with its wire's length,
# shape count and extent
proc layout_record {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set count 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
      incr count
    }
    set box [$wire getBBox]
    dict set wires [$net getName] [list [$wire getLength] $count [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list $cells $wires]
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

if {$step eq "edit"} {
  load_design 5_eco_start.odb 5_eco_start.sdc
  set block [ord::get_db_block]
  close [open $::env(ECO_REPORT) w]

  set channel [open $record w]
  puts $channel [layout_record $block]
  close $channel

  # Metal fill is drawn again by the finish stage
  set fills 0
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
  }
  report "start: [llength [$block getInsts]] cells, $fills metal fill shapes taken out"

  # Lines of "instance/pin old-net new-net", with "-" for an open pin. A
  # spare input leaves its tie for a signal net, a spare output drives a new
  # net, and a working cell's input moves to a spare's net or, once its cell
  # is retired, to a spare group's tie.
  set edits {}
  set channel [open $::env(ECO_EDITS)]
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+)/([^/\s]+)\s+(\S+)\s+(\S+)$} $line -> inst_name pin_name old_name net_name]} {
      fail "$::env(ECO_EDITS) line $number: unparsed line"
    }
    lappend edits [list $number $inst_name $pin_name $old_name $net_name]
  }
  close $channel
  if {[llength $edits] == 0} {
    fail "$::env(ECO_EDITS) holds no edit"
  }

  set touched [dict create]
  set new_nets {}
  report "edits: [llength $edits]"
  foreach edit $edits {
    lassign $edit number inst_name pin_name old_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      fail "line $number: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      fail "line $number: $inst_name has no pin $pin_name"
    }
    set io [[$iterm getMTerm] getIoType]
    set old [$iterm getNet]
    set found [expr {$old eq "NULL" ? "-" : [$old getName]}]
    if {$found ne $old_name} {
      fail "line $number: $inst_name/$pin_name is on $found, not on $old_name"
    }
    set net [$block findNet $net_name]

    set kind ""
    if {[spare_cell $inst] && $io eq "INPUT" && [tie_net $old] && $net ne "NULL" && ![tie_net $net]} {
      set kind "spare input to a signal net"
    } elseif {[spare_cell $inst] && $io eq "OUTPUT" && $old eq "NULL" && $net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      lappend new_nets $net
      set kind "spare output to a new net"
    } elseif {![spare_cell $inst] && $io eq "INPUT" && $net ne "NULL" && ([tie_net $net] || $net in $new_nets)} {
      set kind [expr {[tie_net $net] ? "retired input to a tie" : "load to a spare output"}]
    }
    if {$kind eq ""} {
      fail "line $number: $inst_name/$pin_name from $old_name to $net_name is no allowed metal-only reconnection"
    }

    foreach end [list $old $net] {
      if {$end ne "NULL"} {
        $end setDoNotTouch 0
        dict set touched [$end getName] $end
      }
    }
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    report [format "  %-36s %-28s -> %-28s %s" $inst_name/$pin_name $old_name $net_name $kind]
  }

  # A retired cell keeps every input on a tie
  foreach edit $edits {
    lassign $edit number inst_name pin_name old_name net_name
    set inst [$block findInst $inst_name]
    if {[spare_cell $inst] || ![tie_net [[$inst findITerm $pin_name] getNet]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && ![tie_net [$iterm getNet]]} {
        fail "$inst_name is retired, but its input [$mterm getName] is not on a tie"
      }
    }
  }

  # Every net that changed keeps exactly one driver
  dict for {name net} $touched {
    set found [drivers $net]
    if {[llength $found] != 1} {
      fail "net $name has [llength $found] drivers after the edits: [join $found {, }]"
    }
  }

  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set channel [open $::env(ECO_NETS) w]
  puts $channel [join [lsort [dict keys $touched]] "\n"]
  close $channel
  report "nets to route again: [dict size $touched]"
  write_def $::env(ECO_EDIT_DEF)
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

if {$step eq "check"} {
  load_design 5_eco_check.odb 5_eco_check.sdc
  set block [ord::get_db_block]

  set channel [open $record]
  lassign [read $channel] start_cells start_wires
  close $channel
  set channel [open $::env(ECO_NETS)]
  set touched [split [string trim [read $channel]] "\n"]
  close $channel
  lassign [layout_record $block] cells wires

  if {![design_is_routed]} {
    fail "the layout has unrouted nets after the change"
  }
  # The router checks the spliced layout and routes nothing, by the tools'
  # option.
  file delete $::env(ECO_DRC_REPORT)
  detailed_route {*}$::env(ECO_CHECK_TOOL_ARGS) -output_drc $::env(ECO_DRC_REPORT)
  set violations ""
  if {[file exists $::env(ECO_DRC_REPORT)]} {
    set channel [open $::env(ECO_DRC_REPORT)]
    set violations [string trim [read $channel]]
    close $channel
  }
  if {$violations ne ""} {
    fail "the router's check finds violations, see $::env(ECO_DRC_REPORT)"
  }
  set antennas [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]
  if {$antennas > 0} {
    fail "$antennas nets break the antenna rule"
  }
  report "router: no violation, antennas clean"

  # No cell may be added, removed, resized or moved
  set changed {}
  dict for {name cell} $start_cells {
    if {![dict exists $cells $name]} {
      lappend changed "$name removed"
    } elseif {[dict get $cells $name] ne $cell} {
      lappend changed "$name changed"
    }
  }
  dict for {name cell} $cells {
    if {![dict exists $start_cells $name]} {
      lappend changed "$name added"
    }
  }
  if {[llength $changed] > 0} {
    fail "cells changed: [join [lrange $changed 0 9] {, }]"
  }
  report "cells: none added, removed, resized or moved"

  # Only the touched nets may have new wires
  set moved {}
  dict for {name wire} $wires {
    if {$name ni $touched && (![dict exists $start_wires $name] || [dict get $start_wires $name] ne $wire)} {
      lappend moved $name
    }
  }
  dict for {name wire} $start_wires {
    if {$name ni $touched && ![dict exists $wires $name]} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    fail "wires of [llength $moved] nets outside the edit list changed: [join [lrange $moved 0 9] {, }]"
  }
  report "wires: only the [llength $touched] touched nets changed"
  foreach name $touched {
    set length [expr {[dict exists $wires $name] ? [lindex [dict get $wires $name] 0] / 1000.0 : 0.0}]
    report [format "  %-28s %8.1f um" $name $length]
  }
  orfs_write_db [file join $::env(RESULTS_DIR) 5_eco.odb]
}
