# ============================================================================
# resets.mk  Reset crossings: mutants, structure and timed runs
# ============================================================================

.PHONY: mutants-resets sync-check sync-check-broken cases-slow cases-fast tchk-slow tchk-fast tchk-broken

RESETS_DIR := $(BUILD)/resets

# ----------------------------------------------------------------------------
# Mutants of the reset logic against the reset test
# ----------------------------------------------------------------------------

# Each line of tests/mutants/resets.txt is one sed edit of a file of rtl/.
# The reset test of the top-level bench must fail on every mutant. Each
# mutant builds the whole bench (about 14 minutes on one core, most of it
# in the compiler), so the mutants build and run side by side,
# RESETS_MUTANT_JOBS at a time; each writes one result line, and the target
# prints them in the list's order and fails on any mutant that survived,
# did not build, was not changed by its edit or left no result.
RESETS_MUTANTS     := tests/mutants/resets.txt
RESETS_MUTANT_JOBS ?= 6
RESETS_MUTANT_NAMES = $(shell awk '$$1 !~ /^#/ && NF {print $$1}' $(RESETS_MUTANTS))

mutants-resets:
	@rm -rf $(RESETS_DIR)/mutants; mkdir -p $(RESETS_DIR)/mutants; \
	names="$(RESETS_MUTANT_NAMES)"; count=$$(echo $$names | wc -w); \
	[ $$count -gt 0 ] || { echo "mutants-resets: no mutant in $(RESETS_MUTANTS)"; exit 1; }; \
	$(MAKE) --no-print-directory -k -j$(RESETS_MUTANT_JOBS) $(addprefix mutant-reset-,$(RESETS_MUTANT_NAMES)); \
	failed=0; \
	for name in $$names; do \
	  result=$(RESETS_DIR)/mutants/$$name/result; \
	  if [ -s $$result ]; then cat $$result; else echo "$$name: no result"; failed=1; fi; \
	  grep -q '^[^ ]*: caught, ' $$result 2>/dev/null || failed=1; \
	done; \
	echo "mutants-resets: $$count mutants, $(RESETS_MUTANT_JOBS) at a time"; [ $$failed -eq 0 ]

# one mutant: its edited copy of rtl/, the bench built on it, the reset test
mutant-reset-%: FORCE
	@name=$*; line=$$(awk -v n=$$name '$$1 == n' $(RESETS_MUTANTS)); \
	read -r name file edit <<< "$$line"; \
	dir=$(RESETS_DIR)/mutants/$$name; rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/ && \
	sed -i "$$edit" $$dir/rtl/$$file; \
	if cmp -s $$dir/rtl/$$file rtl/$$file; then echo "$$name: the edit changed nothing" > $$dir/result; exit 0; fi; \
	files="$$dir/rtl/stx_pkg.sv $$(ls $$dir/rtl/*.sv | grep -v '/stx_pkg\.sv$$' | sort) $(BENCH_MODELS) $(BENCH_SOURCES)"; \
	start=$$(date +%s); \
	$(call sim_verilate,$(BENCH_TOP),$$dir/obj,$$files,$(BENCH_DEFINES)) > $$dir/build.log 2>&1 < /dev/null \
	  || { tail -20 $$dir/build.log; echo "$$name: no build" > $$dir/result; exit 0; }; \
	$(call sim_verilated_run,$(BENCH_TOP),$$dir/obj,+test=resets +period_ns=$(BENCH_PERIOD_NS)) > $$dir/run.log 2>&1 < /dev/null; \
	last=$$(grep -v '^- ' $$dir/run.log | tail -n 1); seconds=$$(( $$(date +%s) - start )); \
	if [ "$$last" = "BENCH PASS" ]; then echo "$$name: survived the reset test ($$seconds s)" > $$dir/result; \
	else echo "$$name: caught, $$last ($$seconds s): $$(grep -m1 '^ERROR' $$dir/run.log | cut -c1-160)" > $$dir/result; fi

.PHONY: FORCE
FORCE:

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
