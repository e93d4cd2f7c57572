# ============================================================================
# route_edits.tcl  Layout tool's placement and routing of routed edits
# ============================================================================

# follow_edits opens a session before the edits and, after them, places the
# cells that changed, routes the nets that changed and runs the detailed
# router on them. The routed repair then works on what the edit left
# movable, without rebuilding logic, which would add sinks again.
proc sinks_edits_begin {} {
  follow_edits
}

proc sinks_edits_end {} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::eco_rules]]
  puts "route_sinks: after placement and routing: $result"
  global_route -end_incremental

  repair_routed_timing \
    -rounds 4 \
    -fill_share 0.012 \
    -setup_margin 0.0 \
    -hold_margin $::eco_hold_margin \
    -skip_layers \
    -repair_args [list -skip_remap -skip_gate_cloning] \
    -extract_args [list -ext_model_file $::eco_rules]

  extract_parasitics -for_timing -ext_model_file $::eco_rules
  puts "route_sinks: wiring faults [check_wiring]"
}

# The named edits of flow/route_last.tcl are placed and routed alone, with
# no repair after them.
proc last_edits_begin {} {
  follow_edits
}

proc last_edits_end {} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::eco_rules]]
  puts "route_last: after placement and routing: $result"
  global_route -end_incremental
  extract_parasitics -for_timing -ext_model_file $::eco_rules
  puts "route_last: wiring faults [check_wiring]"
}
