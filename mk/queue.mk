# ============================================================================
# queue.mk  Pulse queue and pairing unit simulation
# ============================================================================

QUEUE_BUILD := $(BUILD)/queue
QUEUE_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
QUEUE_SIM   := $(QUEUE_BUILD)/sim/stx_queue_tb

QUEUE_RTL := \
  rtl/stx_pkg.sv \
  rtl/stx_clock_gate.sv \
  rtl/stx_sram_queue.sv \
  rtl/stx_queue.sv \
  rtl/stx_pairing.sv

QUEUE_MODELS := \
  tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_1.v \
  $(QUEUE_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(QUEUE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# test and seed of each run
QUEUE_RUNS := \
  +test=mixed+seed=1 \
  +test=mixed+seed=2 \
  +test=singles+seed=3 \
  +test=pairs+seed=4 \
  +test=stalls+seed=5 \
  +test=full+seed=6 \
  +test=reset+seed=7 \
  +test=burst+seed=8

# Each of these runs breaks one check on purpose and must fail with the
# message after the colon (a pattern, dots for spaces).
QUEUE_FAULTS := \
  +fault=data+seed=1:fill.word \
  +fault=result+seed=2:beat.of.entry \
  +fault=stale+seed=3:spare.is.not.empty \
  +fault=collide+seed=4:one_report

.PHONY: queue-sim

$(QUEUE_SIM): $(QUEUE_RTL) tb/unit/stx_queue_tb.sv $(QUEUE_MODELS)
	mkdir -p $(QUEUE_BUILD)/sim
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --assert --top-module stx_queue_tb \
	  -Mdir $(QUEUE_BUILD)/sim -o stx_queue_tb \
	  $(QUEUE_RTL) $(QUEUE_MODELS) tb/unit/stx_queue_tb.sv > $(QUEUE_BUILD)/sim/build.log 2>&1 \
	  || { tail -30 $(QUEUE_BUILD)/sim/build.log; exit 1; }

# A run passes when its last BENCH line is BENCH PASS and nothing failed.
# A fault run passes when it fails with its own message.
queue-sim: $(QUEUE_SIM)
	@passed=0; failed=0; \
	for run in $(QUEUE_RUNS); do \
	  log=$(QUEUE_BUILD)/run$$(echo $$run | tr '+=' '_-').log; \
	  $(QUEUE_SIM) $$(echo $$run | sed 's/+/ +/g') > $$log 2>&1; \
	  if [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$run  ($$log)"; grep -m 5 "BENCH FAIL\|%Error" $$log; \
	  fi; \
	done; \
	for item in $(QUEUE_FAULTS); do \
	  run=$${item%%:*}; message=$${item#*:}; \
	  log=$(QUEUE_BUILD)/fault$$(echo $$run | tr '+=' '_-').log; \
	  $(QUEUE_SIM) $$(echo $$run | sed 's/+/ +/g') > $$log 2>&1; \
	  if grep "BENCH FAIL\|%Error" $$log | grep -q "$$message" && ! grep -q "^BENCH PASS" $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$run caught"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$run not caught  ($$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
