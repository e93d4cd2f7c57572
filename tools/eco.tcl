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

# The sign-off extraction reads the slow corner's wire capacitance 12% over
# the rules' nominal value, which a fill share of 0.012 puts on the wires
# near the target; the 80 ps that it also keeps in hand count in the
# margin. Three rounds were all used in R20, and in R27 all six, the last
# still gaining (-0.220 to -0.016 ns), so ten are given. In R34 the third
# round was undone for too little gain with 17 ends still missing setup
# (-0.129 ns), so a round is routed for any gain, and a narrow miss at the
# end gets its late nets shortened.
repair_routed_timing \
  -rounds 10 \
  -all_gains \
  -fill_share 0.012 \
  -setup_margin $::eco_setup_margin \
  -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::eco_rules]
