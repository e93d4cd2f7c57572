# ============================================================================
# flow.mk  Tool commands of the implementation flow
# ============================================================================

FLOW_DIR     := $(BUILD)/flow
FLOW_SYNTH   := $(FLOW_DIR)/synth
FLOW_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/stx_top/base
FLOW_LOGS    := $(FLOW_DIR)/logs/ihp-sg13g2/stx_top/base
FLOW_REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/stx_top/base
FLOW_THREADS ?= 4
FLOW_RTL     := rtl/stx_pkg.sv $(filter-out rtl/stx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC     := constraints/stx_top.sdc

LAYOUT_EXE   := /usr/local/bin/laypnr

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TOOL_INPUTS := tools/synth.tcl

SYNTH_RUN = mkdir -p $(FLOW_SYNTH) && \
  NUM_CORES=$(FLOW_THREADS) gatesyn tools/synth.tcl $(FLOW_SYNTH) $(FLOW_SDC) $(FLOW_RTL) \
  > $(FLOW_SYNTH)/synth.log 2>&1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

LAYOUT_TOOL_INPUTS := tools/layout.tcl tools/write_def.tcl

# The stock flow runs on the layout tool with the netlist of synthesis in
# place of its own, and the tool's settings for the repairs in layout.tcl.
# Its do- targets run every step of a stage whatever the dates, since the
# stamps of mk/flow.mk decide by content when a stage is due.
LAYOUT_MAKE = LAYOUT_TOOL_TCL=$(ROOT)/tools/layout.tcl LAYOUT_ECO_TCL=$(ROOT)/tools/eco.tcl \
  LAYOUT_EDITS_TCL=$(ROOT)/tools/route_edits.tcl \
  LAYOUT_CLOCK_ROUTES_TCL=$(ROOT)/tools/clock_routes.tcl \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(FLOW_SYNTH)/stx_top.v

LAYOUT_FLOORPLAN = $(LAYOUT_MAKE) do-1_synth do-floorplan
LAYOUT_PLACE     = $(LAYOUT_MAKE) do-place
# Unbounded, the tree builder spends skew on timing: the tree of clk spread
# over 650 ps and took 0.3 ns from the lane paths. The bound is an option of
# the tool's own, and CTS_ARGS replaces the flow's cluster size, so both are
# given here.
LAYOUT_CTS       = $(LAYOUT_MAKE) do-cts \
  CTS_ARGS="-sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.1"
LAYOUT_GROUTE    = $(LAYOUT_MAKE) do-grt

# Detailed routing is most of the run and takes eight threads. Its results
# repeat only at the same count.
ROUTE_THREADS := 8
LAYOUT_ROUTE  = $(LAYOUT_MAKE) NUM_CORES=$(ROUTE_THREADS) \
  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
LAYOUT_GDS    = $(LAYOUT_MAKE) do-gds

# Each stage's database is also written as DEF, which OpenROAD and the
# checks read; OpenROAD can't read the layout tool's own database.
layout_def = LAYOUT_ODB=$(FLOW_RESULTS)/$(1).odb LAYOUT_DEF=$(FLOW_RESULTS)/$(1).def \
  $(LAYOUT_EXE) -exit -no_init tools/write_def.tcl > $(FLOW_LOGS)/$(1)_def.log 2>&1

# ----------------------------------------------------------------------------
# Pictures and timing
# ----------------------------------------------------------------------------

PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl
CLOCK_RUN   = openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) scripts/clock_report.tcl
STA_RUN     = openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
