# ============================================================================
# place_repair.tcl  Setup repair at the end of placement
# ============================================================================

# The placement stage only repairs slew, load and fanout. Setup is repaired
# here once, on the legalized placement, so that the clock tree starts from
# placed paths that are short already; hold waits for the tree. The
# calibration channels are closed before the repair and cleared again after
# it, as the repair places its buffers on the wires, also in a channel, where
# the legalizer would have to move them too far.
set channels [file join [file dirname [info script]] channels.tcl]
source $channels

# the tool's own settings for the repair, where the flow gives any
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}
source [file join [file dirname [info script]] scan_hold.tcl]
estimate_parasitics -placement
repair_timing_helper -setup
source $channels
detailed_placement
source [file join [file dirname [info script]] timing.tcl]
unset_case_analysis [get_ports scan_en]
