# ==============================================================================
# eco.tcl    Electrical and timing repair on the routed layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] global_route.tcl]

set block  [ord::get_db_block]
set report $::env(ECO_REPORT)


# ------------------------------------------------------------------------------
# Misses on the extracted layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] cells.tcl]
read_scenes $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST)

# Pins over their slew, capacitance or fanout limits, each with the driver of
# its net, as OpenROAD's timer reads them
set listed {}
set channel [open $::env(ECO_MISSES)]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} {
    lappend listed $line
  }
}
close $channel

set channel [open $report w]
puts $channel [join [scene_slacks] "\n"]
puts $channel "[llength $listed] pins over their slew, capacitance or fanout limits at ss"
foreach entry $listed {
  puts $channel "  $entry"
}
close $channel

set setup_miss 0
set hold_miss 0
foreach line [scene_slacks] {
  lassign $line scene check slack
  if {$slack ne "none" && $slack < 0} {
    set ${check}_miss 1
  }
}
if {[llength $listed] == 0 && !$setup_miss && !$hold_miss} {
  utl::info FLW 970 "no misses on the routed layout, which passes unchanged"
  orfs_write_db [file join $::env(RESULTS_DIR) 5_eco.odb]
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Cells that exist now keep their sites: only new and resized cells move in
# legalisation, so the routes of the rest stay as they are.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# Each driver takes the strongest approved drive of its family. A load whose
# driver is a port or is already the strongest gets a buffer of its own.
set drives [approved_drives]
set resized 0
set buffered 0
foreach entry [lsort -unique $listed] {
  lassign $entry driver load
  set inst [$block findInst $driver]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $driver]]
  }
  if {$inst ne "NULL" && [$inst isDoNotTouch]} {
    utl::warn FLW 977 "no repair for $load, whose driver $driver is kept as built"
    continue
  }
  set strongest NULL
  if {$inst ne "NULL" && [regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family drive]
      && [dict exists $drives $family]} {
    set strongest [lindex [dict get $drives $family] end 1]
    if {[$strongest getName] eq [[$inst getMaster] getName]} {
      set strongest NULL
    }
  }
  if {$strongest ne "NULL"} {
    $inst swapMaster $strongest
    incr resized
  } elseif {[string match */* $load]} {
    insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins [list $load]
    incr buffered
  } else {
    utl::warn FLW 975 "no repair for $load, driven by $driver"
  }
}
utl::info FLW 976 "[llength $listed] listed pins: $resized drivers resized, $buffered loads buffered"

if {$setup_miss} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
if {$hold_miss} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
source [file join [file dirname [info script]] port_buffers.tcl]
keep_port_buffers

# A cell that took a wider master must be free to move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Every net on a new, resized or moved cell is routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 971 "$changed cells new or changed, [dict size $touched] nets routed again"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set route_args [list -output_drc $::env(ECO_DRC_REPORT) -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(ECO_ANTENNA_REPORT)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 972 "the layout has unrouted nets after the ECO"
}

orfs_write_db [file join $::env(RESULTS_DIR) 5_eco.odb]
