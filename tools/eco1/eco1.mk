# ============================================================================
# eco1.mk  Tool commands of functional ECO 1
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The frozen script and constraints, on the patched copy of the RTL.
ECO1_SYNTH_RUN = mkdir -p $(ECO1_SYNTH) && \
  NUM_CORES=$(FLOW_THREADS) gatesyn tools/synth.tcl $(ECO1_SYNTH) $(FLOW_SDC) $(ECO1_RTL) \
  > $(ECO1_SYNTH)/synth.log 2>&1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stock flow's make, on the ECO's own folder. The stage itself runs as
# a script of the flow's run target, with the layout tool's placement,
# routing and repair of the edits in eco1_route.tcl; the flow's own finish
# and GDS steps follow, as in release 1.0.
ECO1_LAYOUT_MAKE = LAYOUT_TOOL_TCL=$(ROOT)/tools/layout.tcl \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ECO1_FLOW) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(ROUTE_THREADS)

ECO1_LAYOUT_STAGE  = LAYOUT_ECO1_TCL=$(ROOT)/tools/eco1_route.tcl ECO_CONES=$(ECO1_DIR)/cones.tcl \
  ECO_CHAINS=$(FLOW_RESULTS)/scan_chains.txt ECO_REPORT=$(ECO1_DIR)/eco1_changes.rpt \
  $(ECO1_LAYOUT_MAKE) RUN_SCRIPT=$(ROOT)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_eco1 run
ECO1_LAYOUT_FINISH = $(ECO1_LAYOUT_MAKE) do-finish do-gds
