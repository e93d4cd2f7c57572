# ============================================================================
# route_fill.tcl  Fill cells and round limit ahead of detailed routing
# ============================================================================

# Fill placed before detailed routing comes out clean, so the router sees
# the filled rows and the fill step after it finds no gaps left.
filler_placement $::env(FILL_CELLS)

# The router's markers fell below 350 by round 10 and then stayed between
# 270 and 350 up to round 20, all at the queue stack's north-west corner
# (R17). The rounds end at 24, and the markers left stand in the
# sign-off's pending list.
set ::env(DETAILED_ROUTE_END_ITERATION) 24
