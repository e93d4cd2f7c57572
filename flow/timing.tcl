# ============================================================================
# timing.tcl  Worst paths at each corner after a stage
# ============================================================================

set report_name 3_timing.rpt
if {[info exists ::timing_report]} {
  set report_name $::timing_report
}
set report [file join $::env(REPORTS_DIR) $report_name]
if {[info exists ::timing_parasitics]} {
  if {$::timing_parasitics ne "none"} {
    estimate_parasitics $::timing_parasitics
  }
} else {
  estimate_parasitics -placement
}

set channel [open $report w]
puts $channel [format "%-8s %14s %14s" corner setup_wns_ns hold_wns_ns]
foreach corner $::env(CORNERS) {
  puts $channel [format "%-8s %14.3f %14.3f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts $channel [format "setup_tns_ns %.3f" [total_negative_slack -max]]
close $channel

report_checks -path_delay max -group_path_count 5 -corner slow -fields {fanout capacitance} >> $report
report_checks -path_delay min -group_path_count 5 -corner fast >> $report
