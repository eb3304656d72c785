# ==============================================================================
# place_report.tcl    Timing and congestion of the placed layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set report [file join $::env(REPORTS_DIR) place_summary.rpt]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

estimate_parasitics -placement

report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} >> $report

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

# An estimate only: the route stage sets its own layer adjustments.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file [file join $::env(REPORTS_DIR) place_congestion.rpt]
