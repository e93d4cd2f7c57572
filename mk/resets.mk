# ============================================================================
# resets.mk  Reset crossings: mutants, structure and timed runs
# ============================================================================

.PHONY: mutants-resets sync-check sync-check-broken cases-slow cases-fast tchk-slow tchk-fast tchk-broken

RESETS_DIR := $(BUILD)/resets

# ----------------------------------------------------------------------------
# Mutants of the reset logic against the reset test
# ----------------------------------------------------------------------------

# Each line of tests/mutants/resets.txt is one sed edit of a file of rtl/.
# The reset test of the top-level bench must fail on every mutant.
RESETS_MUTANTS := tests/mutants/resets.txt

mutants-resets:
	@failed=0; count=0; \
	while read -r name file edit; do \
	  case "$$name" in ''|'#'*) continue;; esac; count=$$((count + 1)); \
	  dir=$(RESETS_DIR)/mutants/$$name; rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/ && \
	  sed -i "$$edit" $$dir/rtl/$$file; \
	  if cmp -s $$dir/rtl/$$file rtl/$$file; then echo "$$name: the edit changed nothing"; failed=1; continue; fi; \
	  files="$$dir/rtl/stx_pkg.sv $$(ls $$dir/rtl/*.sv | grep -v '/stx_pkg\.sv$$' | sort) $(BENCH_MODELS) $(BENCH_SOURCES)"; \
	  $(call sim_verilate,$(BENCH_TOP),$$dir/obj,$$files,$(BENCH_DEFINES)) > $$dir/build.log 2>&1 < /dev/null \
	    || { tail -20 $$dir/build.log; echo "$$name: no build"; failed=1; continue; }; \
	  $(call sim_verilated_run,$(BENCH_TOP),$$dir/obj,+test=resets +period_ns=$(BENCH_PERIOD_NS)) > $$dir/run.log 2>&1 < /dev/null; \
	  last=$$(grep -v '^- ' $$dir/run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "$$name: survived the reset test"; failed=1; \
	  else echo "$$name: caught, $$last: $$(grep -m1 '^ERROR' $$dir/run.log | cut -c1-160)"; fi; \
	done < $(RESETS_MUTANTS); \
	echo "mutants-resets: $$count mutants"; [ $$count -gt 0 ] && [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Synchronizers of the reset states on the routed netlist
# ----------------------------------------------------------------------------

# The sign-off command's crossing check takes clk and axi_clk as one domain
# and leaves reset-domain crossings out (signoff/pending,
# core_ready_crossing). This check holds the structure of the core's ready
# state crossing on the routed netlist: clk_ready_sync reaches the first
# stage alone, and the first stage the second alone.
SYNC_CORE_READY := --source u_ready_sync.u_bypass/X --stages u_axi.u_core_sync.stage1 u_axi.u_core_sync.stage2

sync-check: final-netlist
	python3 scripts/sync_check.py $(FINAL_NETLIST) $(SYNC_CORE_READY)

# The same netlist read as if the first stage were the front end's req
# register must fail, with the extra loads named.
sync-check-broken: final-netlist
	@mkdir -p $(RESETS_DIR)
	@if python3 scripts/sync_check.py $(FINAL_NETLIST) --source u_ready_sync.u_bypass/X \
	    --stages u_axi.req u_axi.u_core_sync.stage2 > $(RESETS_DIR)/sync_broken.txt 2>&1; then \
	  cat $(RESETS_DIR)/sync_broken.txt; echo "sync-check-broken: a wrong first stage passed"; exit 1; fi
	@grep '^FAIL' $(RESETS_DIR)/sync_broken.txt
	@echo "sync-check-broken: a wrong first stage is caught"

# ----------------------------------------------------------------------------
# Timed runs of the kept reset cases
# ----------------------------------------------------------------------------

# The reset sweep cases that missed with the routed delays of release 1.0,
# kept in tests/cases/reset_sweep, run with the current layout's delays.
cases-slow cases-fast: cases-%: route
	@$(MAKE) --no-print-directory sdf-sim-$* SDF_DIR=$(RESETS_DIR)/sdf_cases SDF_RUNS=sweep \
	  GATE_SWEEP_PLUSARGS=+cases=tests/cases/reset_sweep/r30_misses.txt

# ----------------------------------------------------------------------------
# Timing checks of the timed runs against the reset pins
# ----------------------------------------------------------------------------

# The timed reset test and sweep run again with a logger of the reset pins
# bound into the benches (tests/diag), and every timing check is sorted by
# the pins' state at its time (scripts/tchk_by_reset.py). These targets
# fail if a check comes with both pins high and settled, or if the sort
# can't run; they decide nothing of the runs' own verdicts.
TCHK_DIR := $(RESETS_DIR)/sdf_tchk

tchk-slow tchk-fast: tchk-%: route
	@$(MAKE) --no-print-directory sdf-sim-$* SDF_DIR=$(TCHK_DIR) SDF_RUNS="resets sweep" \
	  GATE_SWEEP_BENCH="$(GATE_SWEEP_BENCH) tests/diag/rst_log_sweep.sv" \
	  SDF_TB_FILES="$(SDF_TB_FILES) tests/diag/rst_log_tb.sv" \
	  || echo "tchk-$*: the timed runs fail, as sdf-sim-$* does; their checks are sorted below"
	@status=0; for run in resets sweep; do \
	  echo "== $$run"; python3 scripts/tchk_by_reset.py $(TCHK_DIR)/$*/$$run/checks.txt \
	    $(TCHK_DIR)/$*/$$run/sim.log || status=1; done; exit $$status

# A copy of the slow reset test's report with one check moved to 1 us
# after the first release of the resets, when both pins are high, must fail
# the sort.
tchk-broken:
	@test -s $(TCHK_DIR)/slow/resets/checks.txt || { echo "tchk-broken: run make tchk-slow first"; exit 1; }
	@moved=$$(awk '$$1 == "RSTLOG" && $$4 == "1" { print $$2 + 1000000; exit }' $(TCHK_DIR)/slow/resets/sim.log); \
	  test -n "$$moved" || { echo "tchk-broken: no reset release in the log"; exit 1; }; \
	  awk -F'\t' -v OFS='\t' -v moved=$$moved 'NR == 2 { $$1 = moved } { print }' $(TCHK_DIR)/slow/resets/checks.txt \
	  > $(TCHK_DIR)/broken_checks.txt
	@if python3 scripts/tchk_by_reset.py $(TCHK_DIR)/broken_checks.txt $(TCHK_DIR)/slow/resets/sim.log \
	    > $(TCHK_DIR)/broken.txt 2>&1; then cat $(TCHK_DIR)/broken.txt; \
	  echo "tchk-broken: a check with both pins high passed"; exit 1; fi
	@grep -A2 'both pins high' $(TCHK_DIR)/broken.txt
	@echo "tchk-broken: a check with both pins high is caught"
