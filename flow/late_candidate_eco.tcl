# ==============================================================================
# late_candidate_eco.tcl    Late-candidate rule as an ECO on the routed layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source [file join [file dirname [info script]] global_route.tcl]

set block  [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc stage_db {name} {
  orfs_write_db [file join $::env(RESULTS_DIR) $name.odb]
}

# Register of an RTL name, found by the net on its Q pin
proc register_of {block net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 980 "no net $net_name in the layout"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 981 "no register drives $net_name"
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 982 "net [$net getName] has no driver"
}

# Slack at the D pins of the two registers, in every scene
proc endpoint_slacks {channel title pins} {
  puts $channel $title
  foreach pin $pins {
    foreach scene {slow fast shift_slow shift_fast} {
      foreach delay {max min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $scene] 0]
        set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
        puts $channel [format "  %-36s %-11s %-5s %s" $pin $scene [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# The sign-off parasitics of release 1.1 time the start
read_scenes $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST)

set active_register [register_of $block u_window.compare_active]
set late_register   [register_of $block u_window.violation]
set active_pin      "[$active_register getName]/D"
set late_pin        "[$late_register getName]/D"
endpoint_slacks $report "start" [list $active_pin $late_pin]
puts $report "start worst slacks"
puts $report [join [scene_slacks] "\n"]

# Metal fill is drawn again by the finish stage, since the router does not
# keep new wires clear of it
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
utl::info FLW 983 "$fills metal fill shapes taken out"
remove_fillers

# Every start cell keeps its site to the end
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

# In release 1.1 the violation register takes input_active AND the age test,
# and compare_active takes input_active. The new input_active is the old one
# with the age test inverted on top, so a gate of both nets replaces it at
# compare_active/D.
set active_net [pin_net $active_register D]
set late_gate  [driver_of [pin_net $late_register D]]
set age_net    NULL
if {[[$late_gate getMaster] getName] ne "sky130_fd_sc_hd__and2_1"} {
  utl::error FLW 984 "violation/D is driven by [[$late_gate getMaster] getName], not by an AND of two nets"
}
foreach pin {A B} {
  set net [pin_net $late_gate $pin]
  if {$net ne $active_net} {
    set age_net $net
  }
}
if {$age_net eq "NULL" || ([pin_net $late_gate A] ne $active_net && [pin_net $late_gate B] ne $active_net)} {
  utl::error FLW 985 "[$late_gate getName] does not take [$active_net getName]"
}

# nor2b: Y = !A & B_N
set master  [[ord::get_db] findMaster sky130_fd_sc_hd__nor2b_1]
set gate    [odb::dbInst_create $block $master eco_late_gate]
set new_net [odb::dbNet_create $block eco_input_active]
[$gate findITerm A] connect $age_net
[$gate findITerm B_N] connect $active_net
[$gate findITerm Y] connect $new_net
set active_d [$active_register findITerm D]
$active_d disconnect
$active_d connect $new_net
global_connect

puts $report "edit"
puts $report "  added eco_late_gate (sky130_fd_sc_hd__nor2b_1): A [$age_net getName], B_N [$active_net getName], Y eco_input_active"
puts $report "  [$active_register getName]/D moved from [$active_net getName] to eco_input_active"
stage_db 5_eco_1_edit

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The gate starts at the centre of the pins it joins, and legalisation moves
# only the gate
set x 0
set y 0
set pins [list [$active_register findITerm D] [$late_gate findITerm A] [$late_gate findITerm B]]
foreach iterm $pins {
  lassign [$iterm getAvgXY] found px py
  set x [expr {$x + $px}]
  set y [expr {$y + $py}]
}
$gate setLocation [expr {int($x / [llength $pins])}] [expr {int($y / [llength $pins])}]
$gate setPlacementStatus PLACED
detailed_placement
check_placement -verbose

lassign [$gate getLocation] gate_x gate_y
puts $report "placement"
puts $report [format "  eco_late_gate at (%.3f, %.3f) um, %s" \
  [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}] [$gate getOrient]]
stage_db 5_eco_2_place

# ------------------------------------------------------------------------------
# Timing of the edit
# ------------------------------------------------------------------------------

# The new net has no extracted wire yet. Repair follows only if a path
# through the edit misses.
endpoint_slacks $report "after the edit" [list $active_pin $late_pin]
set missed 0
foreach scene {slow fast shift_slow shift_fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to $active_pin -path_delay $delay -scenes $scene] 0]
    if {$path ne "" && [get_property $path slack] < 0} {
      incr missed
    }
  }
}
if {$missed > 0} {
  utl::error FLW 987 "$missed checks at $active_pin miss after the edit"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again
set rerouted {}
foreach net [list $active_net $age_net $new_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental
puts $report "global route: [llength $rerouted] nets routed again: [join $rerouted {, }]"
stage_db 5_eco_3_global_route

set route_args [list -output_drc $::env(ECO_DRC_REPORT) -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
foreach net [list $active_net $age_net $new_net] {
  puts $report [format "  %-18s %8.1f um routed" [$net getName] [expr {[[$net getWire] getLength] / 1000.0}]]
}
stage_db 5_eco_4_detailed_route

# Rerouted nets can break the antenna rule again
set rounds 0
while {$rounds < 3 && [check_antennas]} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(ECO_ANTENNA_REPORT)
puts $report "antenna repair rounds: $rounds"
stage_db 5_eco_5_antennas

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 988 "the layout has unrouted nets after the ECO"
}

# Start cells stay where they were, and only the gate and antenna diodes
# are new
set moved 0
set removed 0
dict for {name cell} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![string match FILLER_* $name]} {
      incr removed
    }
    continue
  }
  if {$cell ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set added {}
set unexpected 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {[dict exists $start_cells $name] || [string match FILLER_* $name]} {
    continue
  }
  lappend added "$name ($cell)"
  if {$name ne "eco_late_gate" && $cell ne $::env(ANTENNA_DIODE)} {
    incr unexpected
  }
}
puts $report "cells: $moved start cells moved, $removed removed, [llength $added] added, fill aside"
foreach entry $added {
  puts $report "  $entry"
}
close $report
if {$moved > 0 || $removed > 0 || $unexpected > 0} {
  utl::error FLW 986 "the ECO moved $moved and removed $removed start cells, and added $unexpected cells other than the gate and diodes"
}
stage_db 5_eco
