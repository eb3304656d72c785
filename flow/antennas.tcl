# ==============================================================================
# antennas.tcl    Static nets, antennas and timing gate after global routing
# ==============================================================================

source [file join [file dirname [info script]] modes.tcl]

# Repair at this stage may have buffered the static nets again, and may have
# folded a port's buffer into logic.
global_route -start_incremental
source [file join [file dirname [info script]] static_nets.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
keep_port_buffers
detailed_placement
global_route -end_incremental

# A margin below the allowed ratios, because each later repair costs another
# detailed route
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)

# The antenna repair comes after the stage's slew repair and adds diodes and
# buffers to it, so slew, capacitance and fanout are repaired once more on the
# final global routes. Repair estimates wires from the routes, which read
# lower than the extraction at the slow corner, so it keeps a margin.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(FINAL_SLEW_MARGIN) -cap_margin $::env(FINAL_CAP_MARGIN) \
  -match_cell_footprint
detailed_placement
global_route -end_incremental
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file [file join $::env(REPORTS_DIR) grt_antennas.rpt]
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $::env(REPORTS_DIR) grt_electrical.rpt]

# ------------------------------------------------------------------------------
# Timing gate
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
set lines [scene_slacks]
set report [open [file join $::env(REPORTS_DIR) grt_timing.rpt] w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# Detailed routing starts only with setup nearly met in every scene.
foreach line $lines {
  lassign $line scene check slack
  if {$check eq "setup" && $slack ne "none" && $slack < $::env(ROUTE_SLACK_FLOOR)} {
    utl::error FLW 941 "setup slack $slack ns in $scene is below the floor of\
      $::env(ROUTE_SLACK_FLOOR) ns after global routing"
  }
}
