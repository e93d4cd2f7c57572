# ============================================================================
# lane.mk  Fit lane unit simulation and trial synthesis
# ============================================================================

LANE_BUILD := $(BUILD)/lane
LANE_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

LANE_RTL := \
  rtl/stx_pkg.sv \
  rtl/stx_clock_gate.sv \
  rtl/stx_sram_template.sv \
  rtl/stx_fit_store.sv \
  rtl/stx_fit_divider.sv \
  rtl/stx_fit_chi.sv \
  rtl/stx_fit_lane.sv

LANE_MODELS := \
  tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_1.v \
  $(LANE_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(LANE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

LANE_VECTORS := $(addprefix tests/cases/lane/, template.hex pulses.hex expect.hex config.hex)

# Lane 0 and lane 3, whose rounds start 9 cycles later
LANE_NUMBERS := 0 3

# lane number, then the plusargs of each run
LANE_RUNS := \
  0:+seed=1 \
  0:+gaps+seed=2 \
  3:+seed=3 \
  3:+gaps+seed=4

# Each of these runs breaks one check on purpose and must fail with the
# message after the second colon (a pattern, dots for spaces).
LANE_FAULTS := \
  0:+fault=sums:SyF.of.pulse \
  0:+fault=chi:chi2.of.pulse \
  0:+fault=phase:done.phase \
  0:+fault=spacing:done.spacing \
  0:+fault=idle:lane_idle.with

.PHONY: lane-sim lane-sim-four-state lane-vectors lane-synth

lane-vectors:
	python3 tests/gen_lane_vectors.py

# ----------------------------------------------------------------------------
# Verilator, one build per lane number
# ----------------------------------------------------------------------------

$(LANE_BUILD)/sim%/stx_fit_lane_tb: $(LANE_RTL) $(LANE_MODELS) tb/unit/stx_fit_lane_tb.sv
	mkdir -p $(LANE_BUILD)/sim$*
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --assert --top-module stx_fit_lane_tb -GLANE=$* \
	  -Mdir $(LANE_BUILD)/sim$* -o stx_fit_lane_tb \
	  $(LANE_RTL) $(LANE_MODELS) tb/unit/stx_fit_lane_tb.sv > $(LANE_BUILD)/sim$*/build.log 2>&1 \
	  || { tail -30 $(LANE_BUILD)/sim$*/build.log; exit 1; }

# A run passes when its last BENCH line is BENCH PASS and nothing failed.
# A fault run passes when it fails with its own message.
lane-sim: $(foreach number,$(LANE_NUMBERS),$(LANE_BUILD)/sim$(number)/stx_fit_lane_tb) $(LANE_VECTORS)
	@passed=0; failed=0; \
	for item in $(LANE_RUNS); do \
	  number=$${item%%:*}; run=$${item#*:}; \
	  log=$(LANE_BUILD)/run$$number$$(echo $$run | tr '+=' '_-').log; \
	  $(LANE_BUILD)/sim$$number/stx_fit_lane_tb $$(echo $$run | sed 's/+/ +/g') > $$log 2>&1; \
	  if [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    passed=$$((passed + 1)); echo "pass  lane $$number $$run  $$(grep '^lane' $$log)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  lane $$number $$run  ($$log)"; grep -m 5 "BENCH FAIL\|%Error" $$log; \
	  fi; \
	done; \
	for item in $(LANE_FAULTS); do \
	  number=$${item%%:*}; rest=$${item#*:}; run=$${rest%%:*}; message=$${rest#*:}; \
	  log=$(LANE_BUILD)/fault$$number$$(echo $$run | tr '+=' '_-').log; \
	  $(LANE_BUILD)/sim$$number/stx_fit_lane_tb $$(echo $$run | sed 's/+/ +/g') > $$log 2>&1; \
	  if grep "BENCH FAIL\|%Error" $$log | grep -q "$$message" && ! grep -q "^BENCH PASS" $$log; then \
	    passed=$$((passed + 1)); echo "pass  lane $$number $$run caught"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  lane $$number $$run not caught  ($$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Four-state simulator, lane 0, so that an unknown reaching a report fails
# ----------------------------------------------------------------------------

lane-sim-four-state: $(LANE_VECTORS)
	@mkdir -p $(LANE_BUILD)/four-state
	@$(call sim_run,stx_fit_lane_tb,$(LANE_BUILD)/four-state,$(LANE_RTL) $(LANE_MODELS) tb/unit/stx_fit_lane_tb.sv,FUNCTIONAL,+seed=5 +gaps) \
	  > $(LANE_BUILD)/four-state/run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $(LANE_BUILD)/four-state/run.log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "pass  four-state $$(grep '^lane' $(LANE_BUILD)/four-state/run.log)"; \
	else \
	  echo "FAIL  four-state ($(LANE_BUILD)/four-state/run.log)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Trial synthesis of the lane alone, slow corner
# ----------------------------------------------------------------------------

# The template clock is taken 0.4 ns early, as the layout taps it, and the
# ports get 2.5 ns outside the lane.
define LANE_SDC
create_clock -name clk -period 6.667 [get_ports clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis 0 [get_ports scan_en]
set_input_delay 2.5 -clock clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 2.5 -clock clk [all_outputs]
set_clock_latency -0.4 [get_pins u_template.u_macro/A_CLK]
endef

lane-synth: $(LANE_RTL)
	mkdir -p $(LANE_BUILD)/synth
	$(file > $(LANE_BUILD)/synth/lane.sdc,$(LANE_SDC))
	$(call lane_synth_run,$(LANE_BUILD)/synth/lane.sdc,$(LANE_RTL))
	@grep -h "FLOW-040" $(LANE_BUILD)/synth/synth.log
	@cat $(LANE_BUILD)/synth/stages.rpt
