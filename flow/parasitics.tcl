# ==============================================================================
# parasitics.tcl    Final timing on the extracted layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] modes.tcl]

load_design 6_final.odb 6_final.sdc
read_modes

read_scenes $::env(SPEF_SLOW) $::env(SPEF_FAST)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [file join $::env(REPORTS_DIR) final_timing.rpt]
set channel [open $report w]
puts $channel [join [scene_slacks] "\n"]
close $channel
foreach scene {slow fast shift_slow shift_fast} {
  report_tns -max >> $report
  report_checks -path_delay max -scenes $scene -group_path_count 3 -format end >> $report
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format end >> $report
}
report_checks -path_delay max -scenes slow >> $report
report_checks -path_delay min -scenes fast >> $report
report_clock_latency -scenes slow >> $report
report_clock_latency -scenes fast >> $report
report_clock_skew -scenes slow >> $report
report_clock_skew -hold -scenes fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
