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

# Vias at the technology LEF's resistance. The platform's values are a tenth
# of it, and the router's long wires change layer often: a 3.5 mm net of R19
# had 111 Via4 cuts, and the routed repair, at 2 ohms a cut, read its path
# at +0.147 ns where the sign-off extraction gave -1.473 ns.
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}
