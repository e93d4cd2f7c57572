# ============================================================================
# eco.tcl  Routed timing repair of the layout tool
# ============================================================================

# The layout tool's own repair on a routed database: rounds of setup, hold
# and limit repair, each routed and extracted again, and a round that makes
# timing worse is undone.
repair_routed_timing \
  -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::eco_rules]
