# ============================================================================
# route_fill.tcl  Fill cells ahead of detailed routing
# ============================================================================

# Fill placed before detailed routing comes out clean, so the router sees
# the filled rows and the fill step after it finds no gaps left.
filler_placement $::env(FILL_CELLS)
