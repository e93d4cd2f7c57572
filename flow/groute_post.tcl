# ============================================================================
# groute_post.tcl  Setup repair on the global routes, and their report
# ============================================================================

# The tree's estimate put setup at +0.019 ns in R17 and the global routes
# at -1.381 ns: the drain select wires round the queue stack are longer than
# their placed Steiner trees, and a weak gate then drove 0.19 to 0.28 pF
# with up to 2.4 ns of slew, which the routed repair could no longer buffer
# in the crowded wires (it ended at -1.300 ns). Setup and the limits of
# slew and load are therefore repaired here, on the routes' own parasitics,
# and the moved and new cells are routed again before detailed routing.
# Hold waits for the routed repair, which extracts the wires: on these
# estimates it read 0.8 ns worse than after extraction, and its repair here
# once put 4,426 delay cells on the wires (R14). The repairs may not clone
# gates (requirement 11), and scan_en is held low for setup, as in placement.
set flow_dir [file dirname [info script]]

if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}
set_propagated_clock [all_clocks]
source [file join $flow_dir scan_hold.tcl]

# The scan_en tree's leaves were grouped on the global placement, and some
# loads stand far from them now: a leaf of R21 reached clock gates 1.6 mm
# away (3.96 ns of slew). The tree is released to the repair of slew and
# load, which scan_en's case analysis keeps out of the setup repair.
foreach net [[ord::get_db_block] getNets] {
  if {[string match scan_en_* [$net getName]] && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 0
      }
    }
  }
}

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_gate_cloning -setup_margin 0.05 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_setup.rpt

# flops that the repairs took over the clone limit
source [file join $flow_dir groute_sinks.tcl]

unset_case_analysis [get_ports scan_en]
check_placement -verbose

# The guides were written before this hook: write them again for the
# detailed router, with the repaired nets.
write_guides $::env(RESULTS_DIR)/route.guide

set ::timing_report 5_timing.rpt
set ::timing_parasitics -global_routing
source [file join $flow_dir timing.tcl]
