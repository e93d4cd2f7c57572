# ============================================================================
# flow.mk  Implementation flow targets, synthesis to GDS
# ============================================================================

.PHONY: synth floorplan place picture floorplan-check timing stage-balance flow outline \
        cts clock-report groute congestion-map route gds route-picture unit-picture

FLOW_NETLIST := $(FLOW_SYNTH)/stx_top.v
FLOW_PICTURE := $(FLOW_DIR)/stx_top_place.png
FLOW_STAMPS  := $(FLOW_DIR)/stamps
FLOW_PLACED  := PLACED_DEF=$(FLOW_RESULTS)/3_place.def PLACED_SDC=$(FLOW_SDC)

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes or its results
# are missing, never because of dates, since a checkout dates every file
# anew. The stamp holds one hash over the contents of the inputs in their
# order, and is written only after the stage has succeeded.
define run_stage
hash=$$(sha256sum $(2) | cut -c1-64 | sha256sum | cut -c1-64); \
if [ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ] && ls $(3) > /dev/null 2>&1; then \
  echo "$(1): inputs unchanged"; \
else \
  rm -f $(FLOW_STAMPS)/$(1) && mkdir -p $(FLOW_STAMPS) && \
  { $(4); } && echo "$$hash" > $(FLOW_STAMPS)/$(1); \
fi
endef

SYNTH_INPUTS     := $(SYNTH_TOOL_INPUTS) $(FLOW_RTL) $(FLOW_SDC)
FLOORPLAN_INPUTS := $(LAYOUT_TOOL_INPUTS) $(FLOW_SDC) flow/config.mk \
                    flow/set_rc.tcl flow/tracks.tcl flow/scan.tcl flow/floorplan.tcl flow/place.tcl flow/pdn.tcl
PLACE_INPUTS     := $(FLOORPLAN_INPUTS) flow/pins.tcl flow/scan_hold.tcl flow/release.tcl flow/clone.tcl flow/clone_procs.tcl \
                    flow/scan_stitch.tcl flow/reset_tree.tcl flow/place_repair.tcl flow/channels.tcl flow/timing.tcl
CTS_INPUTS       := tools/flow.mk flow/cts_post.tcl flow/channel_clock.tcl flow/clock_taps.tcl flow/clock_lib.tcl
GROUTE_INPUTS    := flow/route_layers.tcl flow/clock_routes.tcl tools/clock_routes.tcl flow/groute_post.tcl \
                    flow/groute_sinks.tcl flow/sinks_procs.tcl flow/clone_procs.tcl
ROUTE_INPUTS     := flow/route_fill.tcl flow/route_eco.tcl flow/clock_eco.tcl flow/clock_lib.tcl tools/eco.tcl \
                    flow/route_sinks.tcl flow/sinks_procs.tcl flow/clone_procs.tcl flow/route_last.tcl tools/route_edits.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth:
	@$(call run_stage,synth,$(SYNTH_INPUTS),$(FLOW_NETLIST),$(SYNTH_RUN))

# prints the outline that the cell area asks for; flow/config.mk keeps its own
outline: synth
	python3 flow/outline.py --cells $(FLOW_SYNTH)/cells.rpt --units $(FLOW_SYNTH)/units.rpt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# The floorplan also hashes the netlist, and the placement the floorplan's
# stamp, so a new netlist or floorplan redoes all that follows.
FLOORPLAN_RUN = rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_* $(FLOW_RESULTS)/regions.txt && \
  mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) && \
  cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc && \
  $(LAYOUT_FLOORPLAN) && $(call layout_def,2_floorplan)

PLACE_RUN = rm -f $(FLOW_RESULTS)/3_* && $(LAYOUT_PLACE) && $(call layout_def,3_place)

floorplan: synth
	@$(call run_stage,floorplan,$(FLOORPLAN_INPUTS) $(FLOW_NETLIST),$(FLOW_RESULTS)/2_floorplan.def,$(FLOORPLAN_RUN))

place: floorplan
	@$(call run_stage,place,$(PLACE_INPUTS) $(FLOW_STAMPS)/floorplan,$(FLOW_RESULTS)/3_place.def,$(PLACE_RUN))

# Each later stage starts from the database of the one before and clears
# what follows it.
CTS_RUN    = rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* && \
  $(LAYOUT_CTS) && $(call layout_def,4_cts)
GROUTE_RUN = rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* && \
  $(LAYOUT_GROUTE) && $(call layout_def,5_1_grt)
ROUTE_RUN  = rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route* $(FLOW_RESULTS)/6_* && \
  $(LAYOUT_ROUTE)

cts: place
	@$(call run_stage,cts,$(CTS_INPUTS) $(FLOW_STAMPS)/place,$(FLOW_RESULTS)/4_cts.def,$(CTS_RUN))

groute: cts
	@$(call run_stage,groute,$(GROUTE_INPUTS) $(FLOW_STAMPS)/cts,$(FLOW_RESULTS)/5_1_grt.def,$(GROUTE_RUN))

route: groute
	@$(call run_stage,route,$(ROUTE_INPUTS) $(FLOW_STAMPS)/groute,$(FLOW_RESULTS)/6_final.def,$(ROUTE_RUN))

gds: route
	@$(call run_stage,gds,$(FLOW_STAMPS)/route,$(FLOW_RESULTS)/6_final.gds,$(LAYOUT_GDS))

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

picture:
	PICTURE_DEF=$(FLOW_RESULTS)/3_place.def PICTURE_PNG=$(FLOW_PICTURE) $(PICTURE_RUN)

route-picture:
	PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$(FLOW_DIR)/stx_top_route.png PICTURE_RESOLUTION=4.0 \
	  $(PICTURE_RUN)

# picture by unit, of any placed or routed DEF
UNIT_PICTURE_DEF   ?= $(FLOW_RESULTS)/6_final.def
UNIT_PICTURE_PNG   ?= $(FLOW_DIR)/stx_top_units.png
UNIT_PICTURE_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
UNIT_PICTURE_LEFS   = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                      $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                      $(foreach sram,$(UNIT_PICTURE_SRAMS),$(KIT_LIBS)/sg13g2_sram/lef/$(sram).lef)

unit-picture:
	python3 scripts/unit_picture.py --def $(UNIT_PICTURE_DEF) --output $(UNIT_PICTURE_PNG) \
	  $(foreach lef,$(UNIT_PICTURE_LEFS),--lef $(lef))

congestion-map:
	python3 scripts/congestion_map.py --report $(FLOW_REPORTS)/congestion.rpt \
	  --def $(FLOW_RESULTS)/4_cts.def --output $(FLOW_DIR)/stx_top_congestion.png

# skew, insertion delay and SRAM clock lead of the built trees; CLOCK_MATCH
# and SRAM_LEAD in ns override the specification's limits
CLOCK_DEF ?= $(FLOW_RESULTS)/4_cts.def
clock-report:
	rm -f $(FLOW_DIR)/clock_report.rpt
	PLACED_DEF=$(CLOCK_DEF) PLACED_SDC=$(FLOW_SDC) CLOCK_REPORT=$(FLOW_DIR)/clock_report.rpt \
	  CLOCK_MATCH="$(or $(CLOCK_MATCH),0.150)" SRAM_LEAD="$(or $(SRAM_LEAD),0.30 0.50)" \
	  $(CLOCK_RUN) > $(FLOW_DIR)/clock_report.log 2>&1; \
	  status=$$?; cat $(FLOW_DIR)/clock_report.rpt 2>/dev/null || tail -5 $(FLOW_DIR)/clock_report.log; exit $$status

floorplan-check:
	@$(call listed_miss,region_density,python3 scripts/floorplan_check.py --def $(FLOW_RESULTS)/3_place.def --config flow/config.mk)

# setup and hold by path group in mode func, as sign-off times them
timing:
	$(FLOW_PLACED) TIMING_REPORT=$(FLOW_DIR)/func_timing.rpt $(STA_RUN) flow/func_timing.tcl \
	  > $(FLOW_DIR)/func_timing.log 2>&1 || { tail -5 $(FLOW_DIR)/func_timing.log; exit 1; }
	grep -E '^(mode func|check|max |min )' $(FLOW_DIR)/func_timing.rpt

# requirement 10 on the fit loop stages; STAGE_LIMIT in ns overrides 1.5
stage-balance:
	rm -f $(FLOW_DIR)/stage_balance.rpt
	$(FLOW_PLACED) STAGE_REPORT=$(FLOW_DIR)/stage_balance.rpt $(if $(STAGE_LIMIT),STAGE_LIMIT=$(STAGE_LIMIT)) \
	  $(STA_RUN) scripts/stage_balance.tcl > $(FLOW_DIR)/stage_balance.log 2>&1; \
	  status=$$?; cat $(FLOW_DIR)/stage_balance.rpt 2>/dev/null || tail -5 $(FLOW_DIR)/stage_balance.log; exit $$status

flow: place
	$(MAKE) --no-print-directory picture floorplan-check timing stage-balance
