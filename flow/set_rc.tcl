# ============================================================================
# set_rc.tcl  Wire values for the estimates of every stage
# ============================================================================

# The platform's per-layer values, and then the layout tool's settings,
# which have its estimates follow the extraction rules where it can. On the
# platform's values alone the tree's estimate read setup 0.019 ns and hold
# 0.100 ns on the R17 database, and the sign-off extraction -1.417 and
# -0.017; estimated by the rules, the same database read -0.941 and -0.021,
# so the placement and tree repairs see the long wires.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}
