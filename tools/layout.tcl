# ============================================================================
# layout.tcl  laypnr settings for the flow's repairs
# ============================================================================

# The clk paths from the AXI hand-off registers miss by far more than all
# others, and the repair goes by the worst end: without this it takes that
# end as out of reach and stops early on all of them.
set_opt_config -close_reachable 1
