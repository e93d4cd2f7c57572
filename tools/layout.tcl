# ============================================================================
# layout.tcl  laypnr settings for the flow's estimates and repairs
# ============================================================================

# Sourced after the platform's wire values at every load (flow/set_rc.tcl)
# and before each repair.

# Estimates foretell extraction by the platform's rules file, which the
# sign-off extraction reads too; -flow keeps them in force when platform
# scripts set wire values again. With the platform's values alone the tree's
# estimate of R17 read setup +0.019 ns against the extracted -1.417 ns.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# The clk paths from the AXI hand-off registers miss by far more than all
# others, and the repair goes by the worst end: without this it takes that
# end as out of reach and stops early on all of them.
set_opt_config -close_reachable 1

# Tie cells that stand close are not merged: each constant SRAM pin keeps
# the tie placed at it (R17: the routed repair put 39 new ties in their
# place, some across their SRAM).
set_opt_config -keep_tie_cells 1
