# ============================================================================
# groute_post.tcl  Timing report on the global routes
# ============================================================================

set ::timing_report 5_timing.rpt
set ::timing_parasitics -global_routing
source [file join [file dirname [info script]] timing.tcl]
