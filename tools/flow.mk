# ============================================================================
# flow.mk  Tool commands of the implementation flow
# ============================================================================

FLOW_DIR     := $(BUILD)/flow
FLOW_SYNTH   := $(FLOW_DIR)/synth
FLOW_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/stx_top/base
FLOW_LOGS    := $(FLOW_DIR)/logs/ihp-sg13g2/stx_top/base
FLOW_THREADS ?= 4
FLOW_RTL     := rtl/stx_pkg.sv $(filter-out rtl/stx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC     := constraints/stx_top.sdc

LAYOUT_EXE   := /usr/local/bin/laypnr

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The netlist is touched, as gatesyn leaves a file that it would write
# unchanged untouched, and make would then synthesize on every call.
SYNTH_RUN = mkdir -p $(FLOW_SYNTH) && \
  NUM_CORES=$(FLOW_THREADS) gatesyn tools/synth.tcl $(FLOW_SYNTH) $(FLOW_SDC) $(FLOW_RTL) \
  > $(FLOW_SYNTH)/synth.log 2>&1 && touch $(FLOW_SYNTH)/stx_top.v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stock flow runs on the layout tool with the netlist of synthesis in
# place of its own, and the tool's settings for the repairs in layout.tcl. Its synthesis results are marked old (-o), or every call
# would synthesize again.
LAYOUT_MAKE = LAYOUT_TOOL_TCL=$(ROOT)/tools/layout.tcl \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(FLOW_SYNTH)/stx_top.v \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# The stock flow rebuilds a stage only when its own inputs change, not its
# hooks, so a change of the settings clears the floorplan and later stages.
LAYOUT_RESET = rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_* $(FLOW_RESULTS)/regions.txt

# Marked old, the copied netlist no longer rebuilds the stock flow's first
# database, so a netlist or SDC newer than that database clears it and every
# later stage here.
LAYOUT_NETLIST = mkdir -p $(FLOW_RESULTS) && \
  if [ ! -e $(FLOW_RESULTS)/1_synth.odb ] || \
     [ $(FLOW_SYNTH)/stx_top.v -nt $(FLOW_RESULTS)/1_synth.odb ] || \
     [ $(FLOW_SDC) -nt $(FLOW_RESULTS)/1_synth.odb ]; then \
    rm -f $(FLOW_RESULTS)/1_synth.* && $(LAYOUT_RESET) && \
    cp -p $(FLOW_SYNTH)/stx_top.v $(FLOW_RESULTS)/1_2_yosys.v && \
    cp -p $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; \
  fi

# Each stage's database is also written as DEF, which OpenROAD and the
# checks read; OpenROAD can't read the layout tool's own database.
layout_def = LAYOUT_ODB=$(FLOW_RESULTS)/$(1).odb LAYOUT_DEF=$(FLOW_RESULTS)/$(1).def \
  $(LAYOUT_EXE) -exit -no_init tools/write_def.tcl > $(FLOW_LOGS)/$(1)_def.log 2>&1

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl
