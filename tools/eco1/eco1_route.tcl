# ============================================================================
# eco1_route.tcl  Layout tool's placement, routing and repair of an ECO
# ============================================================================

# follow_edits opens a session before the edits and, after them, places the
# cells that changed, routes the nets that changed and runs the detailed
# router on them. The routed repair then works on what the ECO left
# movable, with the flow's margins.
proc eco_edits_begin {} {
  follow_edits
}

proc eco_edits_end {} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::eco_rules]]
  puts "eco1: after placement and routing: $result"
  global_route -end_incremental

  repair_routed_timing \
    -rounds 4 \
    -fill_share 0.012 \
    -setup_margin 0.0 \
    -hold_margin 0.1 \
    -skip_layers \
    -extract_args [list -ext_model_file $::eco_rules]

  extract_parasitics -for_timing -ext_model_file $::eco_rules
  report_worst_slack -max
  report_worst_slack -min
  puts "eco1: wiring faults [check_wiring]"
}
