# ============================================================================
# eco.tcl  Routed timing repair of the layout tool
# ============================================================================

# The layout tool's own repair on a routed database: rounds of setup, hold
# and limit repair, each routed and extracted again, and a round that makes
# timing worse is undone.

# Extraction for the timer; without -for_timing the timer keeps no wires.
proc eco_extract {} {
  extract_parasitics -for_timing -ext_model_file $::eco_rules
}

repair_routed_timing \
  -setup_margin $::eco_setup_margin \
  -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::eco_rules]
