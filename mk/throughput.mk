# ============================================================================
# throughput.mk  Hit interval of the top-level testbench per lane count
# ============================================================================

THROUGHPUT_BUILD := $(BUILD)/throughput
THROUGHPUT_CASES := throughput

.PHONY: throughput throughput-cases throughput-cases-check throughput-always

throughput: throughput-lanes2 throughput-lanes5

# ----------------------------------------------------------------------------
# stimulus
# ----------------------------------------------------------------------------

throughput-cases:
	python3 tests/gen_cases.py $(THROUGHPUT_CASES)

throughput-cases-check:
	@rm -rf $(THROUGHPUT_BUILD)/cases
	@python3 tests/gen_cases.py --output $(THROUGHPUT_BUILD)/cases $(THROUGHPUT_CASES) > /dev/null
	@diff -rq tests/cases/throughput $(THROUGHPUT_BUILD)/cases/throughput > /dev/null \
	  || { echo "throughput-cases-check: tests/cases/throughput differs from the model, run make throughput-cases"; exit 1; }
	@echo "throughput-cases-check: the case matches the model"

# ----------------------------------------------------------------------------
# runs, one RTL copy per lane count
# ----------------------------------------------------------------------------

# The copy differs from rtl/ only in the package's LANES, which the
# specification accepts from 2 to 5. The run fails when a strip hit takes
# longer than 96/LANES cycles. A pattern target cannot be phony, so it
# depends on one that is.
throughput-lanes%: throughput-always
	@case "$*" in 2|3|4|5) ;; *) echo "throughput: LANES must be 2 to 5"; exit 1;; esac
	@rm -rf $(THROUGHPUT_BUILD)/lanes$*/rtl && mkdir -p $(THROUGHPUT_BUILD)/lanes$*/rtl
	@cp rtl/*.sv $(THROUGHPUT_BUILD)/lanes$*/rtl/
	@sed -i 's/^\(\s*localparam int LANES\s*=\s*\)[0-9]\+;/\1$*;/' $(THROUGHPUT_BUILD)/lanes$*/rtl/stx_pkg.sv
	@grep -q "localparam int LANES = $*;" $(THROUGHPUT_BUILD)/lanes$*/rtl/stx_pkg.sv \
	  || { echo "throughput: LANES not set in the copy of stx_pkg.sv"; exit 1; }
	@log=$(THROUGHPUT_BUILD)/lanes$*/throughput.log; \
	$(call sim_run,$(BENCH_TOP),$(THROUGHPUT_BUILD)/lanes$*/sim,$(subst rtl/,$(THROUGHPUT_BUILD)/lanes$*/rtl/,$(BENCH_RTL)) $(BENCH_MODELS) $(BENCH_SOURCES),$(BENCH_DEFINES),+test=throughput +period_ns=$(BENCH_PERIOD_NS)) \
	  > $$log 2>&1; \
	status=$$?; \
	grep -E "^(throughput|ERROR)" $$log; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	  echo "throughput-lanes$*: pass"; \
	else \
	  echo "throughput-lanes$*: FAIL  $$log"; exit 1; \
	fi

throughput-always:
