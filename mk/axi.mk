# ============================================================================
# axi.mk  Register unit bench and whole-RTL lint
# ============================================================================

AXI_BUILD := $(BUILD)/axi
AXI_SEEDS := 1 2 3
AXI_JOBS  := 4

AXI_RTL := rtl/stx_pkg.sv rtl/stx_sync.sv rtl/stx_core_reset.sv rtl/stx_reset_sync.sv rtl/stx_axi_slave.sv \
           rtl/stx_regs.sv
AXI_TB  := tb/models/sg13g2_mux2_1.v tb/unit/stx_regs_tb.sv

.PHONY: axi-sim top-lint

# ----------------------------------------------------------------------------
# unit bench
# ----------------------------------------------------------------------------

$(AXI_BUILD)/Vstx_regs_tb: $(AXI_RTL) $(AXI_TB) mk/lint.vlt
	@mkdir -p $(AXI_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(AXI_JOBS) \
	  --top-module stx_regs_tb --Mdir $(AXI_BUILD)/obj -o ../Vstx_regs_tb \
	  mk/lint.vlt $(AXI_RTL) $(AXI_TB) > $(AXI_BUILD)/build.log 2>&1 \
	  || { tail -40 $(AXI_BUILD)/build.log; exit 1; }

# A run passes only when its last line before the simulator's own report
# (lines that begin with "- ") is BENCH PASS.
axi-sim: $(AXI_BUILD)/Vstx_regs_tb
	@set -e; for seed in $(AXI_SEEDS); do \
	  log=$(AXI_BUILD)/seed$$seed.log; \
	  $(AXI_BUILD)/Vstx_regs_tb +seed=$$seed > $$log 2>&1 || true; \
	  grep -h "BENCH FAIL" $$log | head -20 || true; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "axi-sim seed $$seed: pass"; \
	  else \
	    echo "axi-sim seed $$seed: FAIL (see $$log)"; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# lint of the whole RTL
# ----------------------------------------------------------------------------

# kit models of the macros that the wrappers instantiate, and their cores
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MACROS := $(sort $(shell grep -ho 'RM_IHPSG13_[0-9A-Za-z_]*' rtl/*.sv))
SRAM_MODELS := $(addprefix $(SRAM_DIR)/,$(addsuffix .v,$(SRAM_MACROS))) \
               $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
TOP_RTL     := rtl/stx_pkg.sv $(filter-out rtl/stx_pkg.sv,$(sort $(wildcard rtl/*.sv)))

top-lint:
	@for model in $(SRAM_MODELS); do \
	  test -f $$model || { echo "top-lint: missing $$model"; exit 1; }; \
	done
	verilator --lint-only -Wall -DFUNCTIONAL --timescale 1ns/1ps --top-module stx_top \
	  mk/lint.vlt $(TOP_RTL) $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_1.v
