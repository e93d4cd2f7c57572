# ============================================================================
# flow.mk  Implementation flow targets, synthesis through placement
# ============================================================================

.PHONY: synth floorplan place picture floorplan-check flow outline

FLOW_NETLIST  := $(FLOW_SYNTH)/stx_top.v
FLOW_PICTURE  := $(FLOW_DIR)/stx_top_place.png
FLOW_STAMP    := $(FLOW_DIR)/settings.stamp

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(FLOW_NETLIST)

$(FLOW_NETLIST): tools/synth.tcl $(FLOW_RTL) $(FLOW_SDC)
	$(SYNTH_RUN)

# prints the outline that the cell area asks for; flow/config.mk keeps its own
outline: $(FLOW_NETLIST)
	python3 flow/outline.py --cells $(FLOW_SYNTH)/cells.rpt --units $(FLOW_SYNTH)/units.rpt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

$(FLOW_STAMP): flow/config.mk $(wildcard flow/*.tcl)
	$(LAYOUT_RESET)
	mkdir -p $(FLOW_DIR) && touch $@

floorplan: $(FLOW_NETLIST) $(FLOW_STAMP)
	$(LAYOUT_NETLIST)
	$(LAYOUT_MAKE) floorplan
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/2_floorplan.def

place: floorplan
	$(LAYOUT_MAKE) place
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/3_place.def

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	$(call layout_def,$*)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

picture:
	PICTURE_DEF=$(FLOW_RESULTS)/3_place.def PICTURE_PNG=$(FLOW_PICTURE) $(PICTURE_RUN)

floorplan-check:
	python3 scripts/floorplan_check.py --def $(FLOW_RESULTS)/3_place.def --config flow/config.mk

flow: place
	$(MAKE) --no-print-directory picture floorplan-check
