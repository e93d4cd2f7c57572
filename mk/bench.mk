# ============================================================================
# bench.mk  Top-level testbench runs and their stimulus
# ============================================================================

BENCH_BUILD     := $(BUILD)/tb
BENCH_TOP       := stx_tb
BENCH_PERIOD_NS := 6.667
BENCH_DEFINES   := FUNCTIONAL
BENCH_PLUSARGS  ?=

BENCH_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS   := $(addprefix $(BENCH_SRAM_DIR)/, \
                    RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                    RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                    RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                    RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
                  tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_1.v
BENCH_RTL      := rtl/stx_pkg.sv $(filter-out rtl/stx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES  := tb/stx_tb_axi.sv tb/stx_tb_sink.sv tb/stx_tb.sv tb/stx_tb_probe.sv
BENCH_FILES     = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)

# One run a word, plusargs joined by commas, as the sign-off report names them
BENCH_RUNS := test=workload,sink=after_valid \
              test=workload,sink=odd \
              test=workload,sink=random \
              test=resets \
              test=backpressure \
              test=framing \
              test=channels \
              test=registers

BENCH_CASES := workload resets backpressure framing channels registers

.PHONY: bench bench-sim cases cases-check

# ----------------------------------------------------------------------------
# stimulus
# ----------------------------------------------------------------------------

cases:
	python3 tests/gen_cases.py $(BENCH_CASES)

# The committed cases must be what the model gives now.
cases-check:
	@rm -rf $(BENCH_BUILD)/cases
	@python3 tests/gen_cases.py --output $(BENCH_BUILD)/cases $(BENCH_CASES) > /dev/null
	@for name in $(BENCH_CASES); do \
	  diff -rq tests/cases/$$name $(BENCH_BUILD)/cases/$$name > /dev/null \
	    || { echo "cases-check: tests/cases/$$name differs from the model, run make cases"; exit 1; }; \
	done; echo "cases-check: $(words $(BENCH_CASES)) cases match the model"

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

$(BENCH_BUILD)/verilator/$(BENCH_TOP): $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)/verilator
	$(call sim_verilate,$(BENCH_TOP),$(BENCH_BUILD)/verilator,$(BENCH_FILES),$(BENCH_DEFINES)) \
	  > $(BENCH_BUILD)/verilator/build.log 2>&1 \
	  || { tail -40 $(BENCH_BUILD)/verilator/build.log; exit 1; }

# A run passes when its last line, the simulator's own closing lines ("- ")
# aside, is BENCH PASS and no line says BENCH FAIL or %Error. A failing run
# listed in tb/pending is reported but does not fail the target.
bench: $(BENCH_BUILD)/verilator/$(BENCH_TOP)
	@mkdir -p $(BENCH_BUILD)/logs
	@passed=0; failed=0; pending=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/logs/$$run.log; \
	  args="+$${run//,/ +} $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS)"; \
	  start=$$(date +%s.%N); \
	  $(call sim_verilated_run,$(BENCH_TOP),$(BENCH_BUILD)/verilator,$$args) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $$log; then \
	    passed=$$((passed + 1)); printf "%-32s pass  %6.1f s\n" $$run $$seconds; \
	  elif [ -f tb/pending ] && grep -q "^stx_top:bench:run/$$run[[:space:]]" tb/pending; then \
	    pending=$$((pending + 1)); printf "%-32s FAIL  %6.1f s  (pending)\n" $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf "%-32s FAIL  %6.1f s  %s\n" $$run $$seconds $$log; \
	  fi; \
	done; \
	echo "bench: $$passed passed, $$((failed + pending)) failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# simulator, four-state
# ----------------------------------------------------------------------------

bench-sim:
	@mkdir -p $(BENCH_BUILD)/sim $(BENCH_BUILD)/logs
	@passed=0; failed=0; pending=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/logs/sim-$$run.log; \
	  args="+$${run//,/ +} $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS)"; \
	  $(call sim_run,$(BENCH_TOP),$(BENCH_BUILD)/sim,$(BENCH_FILES),$(BENCH_DEFINES),$$args) \
	    > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); printf "%-32s pass\n" $$run; \
	  elif [ -f tb/pending ] && grep -q "^stx_top:bench:run/$$run[[:space:]]" tb/pending; then \
	    pending=$$((pending + 1)); printf "%-32s FAIL  (pending)\n" $$run; \
	  else \
	    failed=$$((failed + 1)); printf "%-32s FAIL  %s\n" $$run $$log; \
	  fi; \
	done; \
	echo "bench-sim: $$passed passed, $$((failed + pending)) failed"; \
	test $$failed -eq 0
