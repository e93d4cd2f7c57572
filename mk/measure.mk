# ============================================================================
# measure.mk  Loop latency and utilization of the built design
# ============================================================================

.PHONY: loop-latency loop-latency-broken utilization utilization-broken

MEASURE_DIR := $(BUILD)/measure

# The synthesized netlist and the tree's DEF until routed ones are given.
# Each run reads its own copy, because the flow may write them again meanwhile.
LOOP_NETLIST ?= $(FLOW_SYNTH)/stx_top.v
UTIL_DEF     ?= $(FLOW_RESULTS)/4_cts.def

# The default DEF holds the clock tree and repairs, where the specification's
# 66% applies, so the target holds it to that; UTIL_LIMIT= only reports.
UTIL_LIMIT ?= 66

MEASURE_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
MEASURE_LEFS   = $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                 $(foreach sram,$(MEASURE_SRAMS),$(KIT_LIBS)/sg13g2_sram/lef/$(sram).lef)

# the failing cases: lane 1 with its last-sample flag of stage 13 bypassed,
# and the DEF with the rows of the north half of the core taken out
LOOP_BROKEN_REWIRE := s/\.D(\\gen_lane\[1\]\.u_lane\.s13_last )/.D(\\gen_lane[1].u_lane.s12_last )/
LOOP_BROKEN_PIN    := .D(\gen_lane[1].u_lane.s12_last )
UTIL_BROKEN_TOP    := 761670

# $(call measure_copy,FROM,TO)
measure_copy = mkdir -p $(MEASURE_DIR) && \
  { test -s $(1) || { echo "measure: no file $(1)"; exit 1; }; } && cp $(1) $(2)

# ----------------------------------------------------------------------------
# Loop latency
# ----------------------------------------------------------------------------

loop-latency:
	@$(call measure_copy,$(LOOP_NETLIST),$(MEASURE_DIR)/loop.v)
	python3 scripts/loop_latency.py $(MEASURE_DIR)/loop.v $(SLOW_LIBERTY) $(if $(LOOP_LIMIT),--limit $(LOOP_LIMIT)) \
	  | tee $(MEASURE_DIR)/loop_latency.rpt; exit $${PIPESTATUS[0]}

# The check must fail on the shortened flag chain and name the lane.
loop-latency-broken:
	@$(call measure_copy,$(LOOP_NETLIST),$(MEASURE_DIR)/loop_intact.v)
	@sed '$(LOOP_BROKEN_REWIRE)' $(MEASURE_DIR)/loop_intact.v > $(MEASURE_DIR)/loop_broken.v && \
	  rm $(MEASURE_DIR)/loop_intact.v
	@test $$(grep -cF '$(LOOP_BROKEN_PIN)' $(MEASURE_DIR)/loop_broken.v) -eq 2 \
	  || { echo "loop-latency-broken: the flag chain was not rewired"; exit 1; }
	@if python3 scripts/loop_latency.py $(MEASURE_DIR)/loop_broken.v $(SLOW_LIBERTY) \
	    > $(MEASURE_DIR)/loop_broken.rpt 2>&1; then \
	  cat $(MEASURE_DIR)/loop_broken.rpt; echo "loop-latency-broken: the shortened chain passed"; exit 1; fi
	@grep -E '^(  scheduler|  datapath|FAIL)' $(MEASURE_DIR)/loop_broken.rpt
	@grep -q '^FAIL: lane 1: the datapath takes 28 cycles and the scheduler writes after 27' \
	  $(MEASURE_DIR)/loop_broken.rpt || { echo "loop-latency-broken: lane 1 not named"; exit 1; }
	@echo "loop-latency-broken: the flag chain of lane 1 one stage short is caught"

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

utilization:
	@$(call measure_copy,$(UTIL_DEF),$(MEASURE_DIR)/util.def)
	python3 scripts/utilization.py $(MEASURE_DIR)/util.def $(MEASURE_LEFS) $(if $(UTIL_LIMIT),--limit $(UTIL_LIMIT)) \
	  | tee $(MEASURE_DIR)/utilization.rpt; exit $${PIPESTATUS[0]}

# Both copies must fail: one cut off inside its components, one whose rows
# end halfway up the core, so that the same cells fill twice the share.
utilization-broken:
	@$(call measure_copy,$(UTIL_DEF),$(MEASURE_DIR)/util_intact.def)
	@head -n 60000 $(MEASURE_DIR)/util_intact.def > $(MEASURE_DIR)/util_cut.def
	@awk '$$1 == "ROW" && $$5 > $(UTIL_BROKEN_TOP) { next } { print }' $(MEASURE_DIR)/util_intact.def \
	  > $(MEASURE_DIR)/util_half.def && rm $(MEASURE_DIR)/util_intact.def
	@if python3 scripts/utilization.py $(MEASURE_DIR)/util_cut.def $(MEASURE_LEFS) --limit \
	    > $(MEASURE_DIR)/util_cut.rpt 2>&1; then \
	  cat $(MEASURE_DIR)/util_cut.rpt; echo "utilization-broken: the cut DEF passed"; exit 1; fi
	@grep '^FAIL' $(MEASURE_DIR)/util_cut.rpt || { echo "utilization-broken: no FAIL line on the cut DEF"; exit 1; }
	@if python3 scripts/utilization.py $(MEASURE_DIR)/util_half.def $(MEASURE_LEFS) --limit \
	    > $(MEASURE_DIR)/util_half.rpt 2>&1; then \
	  cat $(MEASURE_DIR)/util_half.rpt; echo "utilization-broken: the half core passed"; exit 1; fi
	@grep -E '^(  core, from the rows|FAIL)' $(MEASURE_DIR)/util_half.rpt
	@grep -q '^FAIL: utilization .* over the limit of 66.0%' $(MEASURE_DIR)/util_half.rpt \
	  || { echo "utilization-broken: the limit was not named"; exit 1; }
	@echo "utilization-broken: the cut DEF and the half core are both caught"

# ----------------------------------------------------------------------------
# Clock offset and reset timing of the routed layout
# ----------------------------------------------------------------------------

# The sign-off SPEF of each corner, as make routed-check leaves it. One
# timer session a corner, since a session with several corners loaded
# mixes their delays.
ROUTED_SPEF_DIR   ?= $(SIGNOFF_OUT)/routed/parasitics
ROUTED_SPEF_slow    = $(ROUTED_SPEF_DIR)/slow_1p08V_125C.spef
ROUTED_SPEF_typical = $(ROUTED_SPEF_DIR)/typ_1p20V_25C.spef
ROUTED_SPEF_fast    = $(ROUTED_SPEF_DIR)/fast_1p32V_m40C.spef

.PHONY: clock-offset reset-timing mean-arrival early-registers

clock-offset:
	@mkdir -p $(MEASURE_DIR)
	@for corner in slow typical fast; do \
	  case $$corner in slow) spef=$(ROUTED_SPEF_slow);; typical) spef=$(ROUTED_SPEF_typical);; fast) spef=$(ROUTED_SPEF_fast);; esac; \
	  OFFSET_CORNER=$$corner OFFSET_DEF=$(FINAL_DEF) OFFSET_SPEF=$$spef OFFSET_SDC=$(FLOW_SDC) \
	    OFFSET_REPORT=$(MEASURE_DIR)/clock_offset_$$corner.rpt \
	    $(STA_RUN) scripts/clock_offset.tcl > $(MEASURE_DIR)/clock_offset_$$corner.log 2>&1 \
	    || { tail -20 $(MEASURE_DIR)/clock_offset_$$corner.log; exit 1; }; \
	  cat $(MEASURE_DIR)/clock_offset_$$corner.rpt; \
	done

reset-timing:
	@mkdir -p $(MEASURE_DIR)
	@for corner in slow fast; do \
	  case $$corner in slow) spef=$(ROUTED_SPEF_slow);; fast) spef=$(ROUTED_SPEF_fast);; esac; \
	  RESET_CORNER=$$corner RESET_DEF=$(FINAL_DEF) RESET_SPEF=$$spef RESET_SDC=$(FLOW_SDC) \
	    RESET_REPORT=$(MEASURE_DIR)/reset_timing_$$corner.rpt \
	    $(STA_RUN) scripts/reset_timing.tcl > $(MEASURE_DIR)/reset_timing_$$corner.log 2>&1 \
	    || { tail -20 $(MEASURE_DIR)/reset_timing_$$corner.log; exit 1; }; \
	  cat $(MEASURE_DIR)/reset_timing_$$corner.rpt; \
	done

# The mean clock arrival at the registers at each corner, from which the
# port budgets count, in one timer session a corner on the routed netlist.
mean-arrival: final-netlist
	@mkdir -p $(MEASURE_DIR)
	@for corner in slow typical fast; do \
	  case $$corner in slow) spef=$(ROUTED_SPEF_slow);; typical) spef=$(ROUTED_SPEF_typical);; fast) spef=$(ROUTED_SPEF_fast);; esac; \
	  MEAN_CORNER=$$corner MEAN_NETLIST=$(FINAL_NETLIST) MEAN_SPEF=$$spef MEAN_SDC=$(FLOW_SDC) \
	    MEAN_REPORT=$(MEASURE_DIR)/mean_arrival_$$corner.rpt \
	    sta -no_splash -exit scripts/mean_arrival.tcl > $(MEASURE_DIR)/mean_arrival_$$corner.log 2>&1 \
	    || { tail -20 $(MEASURE_DIR)/mean_arrival_$$corner.log; exit 1; }; \
	  cat $(MEASURE_DIR)/mean_arrival_$$corner.rpt; \
	done


# The clk registers clocked earliest on the routed layout, each with what its
# clock net drives besides it, at the slow corner with extracted wires.
EARLY_COUNT ?= 25

early-registers: route
	@mkdir -p $(MEASURE_DIR)
	@PLACED_DEF=$(FINAL_DEF) PLACED_SDC=$(FLOW_SDC) PLACED_EXTRACT=1 EARLY_COUNT=$(EARLY_COUNT) \
	  EARLY_REPORT=$(MEASURE_DIR)/early_registers.rpt \
	  $(STA_RUN) scripts/early_registers.tcl > $(MEASURE_DIR)/early_registers.log 2>&1 \
	  || { tail -20 $(MEASURE_DIR)/early_registers.log; exit 1; }
	@cat $(MEASURE_DIR)/early_registers.rpt
