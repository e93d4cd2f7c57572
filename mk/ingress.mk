# ============================================================================
# ingress.mk  Ingress and constant-fraction unit simulation
# ============================================================================

INGRESS_BUILD  := $(BUILD)/ingress
PDK_ROOT       ?= /opt/pdk
INGRESS_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
INGRESS_SIM    := $(INGRESS_BUILD)/sim/stx_ingress_tb
INGRESS_CASES  := $(ROOT)/tests/cases/ingress

INGRESS_RTL := \
  rtl/stx_pkg.sv \
  rtl/stx_clock_gate.sv \
  rtl/stx_sram_cal.sv \
  rtl/stx_ingress_channel.sv \
  rtl/stx_ingress_bank.sv \
  rtl/stx_ingress.sv \
  rtl/stx_cfd_divider.sv \
  rtl/stx_drain_select.sv \
  rtl/stx_cfd.sv

INGRESS_MODELS := \
  tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_1.v \
  $(INGRESS_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(INGRESS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# case, queue readiness, seed and share of idle cycles on the sample stream
INGRESS_RUNS := \
  +case=framing+ready=always+seed=1+gaps=0 \
  +case=framing+ready=random+seed=2+gaps=20 \
  +case=windows+ready=always+seed=3+gaps=0 \
  +case=windows+ready=random+seed=4+gaps=10 \
  +case=edges+ready=random+seed=5+gaps=5 \
  +case=stream+ready=always+seed=6+gaps=0 \
  +case=stream+ready=slow+seed=7+gaps=0

.PHONY: ingress-sim ingress-vectors ingress-vectors-check

ingress-vectors:
	python3 tests/gen_ingress_vectors.py --out $(INGRESS_CASES)

# The committed vectors must match what the reference model gives today.
ingress-vectors-check:
	rm -rf $(INGRESS_BUILD)/vectors
	PYTHONDONTWRITEBYTECODE=1 python3 tests/gen_ingress_vectors.py --out $(INGRESS_BUILD)/vectors > /dev/null
	diff -r -q $(INGRESS_BUILD)/vectors $(INGRESS_CASES)

$(INGRESS_SIM): $(INGRESS_RTL) tb/unit/stx_ingress_tb.sv $(INGRESS_MODELS)
	mkdir -p $(INGRESS_BUILD)/sim
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --assert --top-module stx_ingress_tb \
	  -Mdir $(INGRESS_BUILD)/sim -o stx_ingress_tb \
	  $(INGRESS_RTL) $(INGRESS_MODELS) tb/unit/stx_ingress_tb.sv > $(INGRESS_BUILD)/sim/build.log 2>&1 \
	  || { tail -30 $(INGRESS_BUILD)/sim/build.log; exit 1; }

# The last BENCH line of every run must be BENCH PASS, and the run on a corrupted pulse file must not.
ingress-sim: $(INGRESS_SIM) ingress-vectors-check
	@passed=0; failed=0; \
	for run in $(INGRESS_RUNS); do \
	  name=$$(echo $$run | tr '+=' '_-'); \
	  log=$(INGRESS_BUILD)/run$$name.log; \
	  $(INGRESS_SIM) $$(echo $$run | sed 's/+/ +/g') > $$log 2>&1; \
	  if [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$run  ($$log)"; grep -m 5 "BENCH FAIL" $$log; \
	  fi; \
	done; \
	log=$(INGRESS_BUILD)/run_corrupt.log; \
	$(INGRESS_SIM) +case=framing_corrupt +ready=always > $$log 2>&1; \
	if grep -q "^BENCH FAIL cycle [0-9]*: pulse 0$$" $$log && ! grep -q "^BENCH PASS" $$log; then \
	  passed=$$((passed + 1)); echo "pass  corrupted pulse file rejected"; \
	else \
	  failed=$$((failed + 1)); echo "FAIL  corrupted pulse file accepted ($$log)"; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
