# ==============================================================================
# cts.tcl    Timing repair behind the clock tree
# ==============================================================================

source [file join [file dirname [info script]] modes.tcl]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The spares go in once the tree stands, so that the tree is built as if
# they were not there. The flops are held in place until the repair below,
# so the groups keep clear of them, and other cells give way in legalization.
source [file join [file dirname [info script]] spare_cells.tcl]

# ------------------------------------------------------------------------------
# Barred cells
# ------------------------------------------------------------------------------

# A barred cell that an earlier step left takes the weakest approved drive of
# its family above its own, such as o21ai_1 for o21ai_0.
source [file join [file dirname [info script]] cells.tcl]

set drives [approved_drives]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![barred $name] || ![regexp {^(.*)_(\d+)$} $name -> family drive]} {
    continue
  }
  set master [stronger_master $drives $family $drive 0]
  if {$master ne "NULL"} {
    $inst swapMaster $master
    incr swapped
  }
}
utl::info FLW 943 "$swapped barred cells swapped for approved ones"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which the
# SDC reads off the tree, so both modes are read again now.
read_modes
estimate_parasitics -placement

repair_timing_helper
source [file join [file dirname [info script]] static_nets.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
keep_port_buffers
detailed_placement
check_placement -verbose

# The registers, held in place since the tree was built, may move again.
foreach inst $::clock_tree_locked {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open [file join $::env(REPORTS_DIR) cts_timing.rpt] w]
puts $report [join [scene_slacks] "\n"]
close $report
set report [file join $::env(REPORTS_DIR) cts_latency.rpt]
report_clock_latency -scenes slow > $report
report_clock_latency -scenes fast >> $report
report_clock_skew -scenes slow >> $report
report_clock_skew -hold -scenes fast >> $report
