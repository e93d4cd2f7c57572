# ============================================================================
# scan.mk  Scan chains on a copy of the placed layout
# ============================================================================

.PHONY: scan-netlist scan-check scan-shift scan-shift-broken

# The flow stitches the chains after global placement (flow/release.tcl);
# these targets check the placed database that it writes.
SCAN_DIR      := $(BUILD)/scan
SCAN_NETLIST  := $(SCAN_DIR)/3_place.v
SCAN_CHAINS   := $(FLOW_RESULTS)/scan_chains.txt
SCAN_SEED     ?= 1

SCAN_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS   := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(addprefix $(SCAN_KIT)/sg13g2_sram/verilog/, \
                   RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                   RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                   RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
SCAN_BENCH    := tb/scan/stx_scan_tb.sv

# the failing case: one SCD taken from two flops back
SCAN_BROKEN_DIR      := $(SCAN_DIR)/broken
SCAN_BROKEN_CHAIN    := 3
SCAN_BROKEN_POSITION := 500

# ----------------------------------------------------------------------------
# Netlist of the placed database
# ----------------------------------------------------------------------------

scan-netlist: place
	mkdir -p $(SCAN_DIR)
	$(call scan_netlist_run,$(FLOW_RESULTS)/3_place.odb,$(SCAN_NETLIST),$(SCAN_DIR)/netlist.log) \
	  || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }

scan-check: scan-netlist
	python3 scripts/scan_chains.py check $(SCAN_NETLIST) $(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Shift test
# ----------------------------------------------------------------------------

scan-shift: scan-netlist
	@$(call scan_shift_run,$(SCAN_DIR)/sim,$(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH),\
	  +chains=$(SCAN_CHAINS) +seed=$(SCAN_SEED),$(SCAN_DIR)/shift.log); \
	  status=$$?; grep 'scan:' $(SCAN_DIR)/shift.log || tail -20 $(SCAN_DIR)/shift.log; exit $$status

# Both the check and the shift test must fail on the broken chain, and name it.
scan-shift-broken: scan-netlist
	@mkdir -p $(SCAN_BROKEN_DIR)
	python3 scripts/scan_chains.py break $(SCAN_NETLIST) $(SCAN_CHAINS) \
	  --chain $(SCAN_BROKEN_CHAIN) --position $(SCAN_BROKEN_POSITION) --output $(SCAN_BROKEN_DIR)/3_scan.v
	@if python3 scripts/scan_chains.py check $(SCAN_BROKEN_DIR)/3_scan.v $(SCAN_CHAINS) \
	    > $(SCAN_BROKEN_DIR)/check.log 2>&1; then \
	  echo "scan-shift-broken: the check passed the broken netlist"; exit 1; fi
	@grep '^FAIL chain $(SCAN_BROKEN_CHAIN):' $(SCAN_BROKEN_DIR)/check.log \
	  || { echo "scan-shift-broken: the check missed chain $(SCAN_BROKEN_CHAIN)"; exit 1; }
	@if $(call scan_shift_run,$(SCAN_BROKEN_DIR)/sim,$(SCAN_MODELS) $(SCAN_BROKEN_DIR)/3_scan.v $(SCAN_BENCH),\
	    +chains=$(SCAN_CHAINS) +seed=$(SCAN_SEED),$(SCAN_BROKEN_DIR)/shift.log); then \
	  echo "scan-shift-broken: the shift test passed the broken netlist"; exit 1; fi
	@grep 'chain $(SCAN_BROKEN_CHAIN) fails' $(SCAN_BROKEN_DIR)/shift.log \
	  || { echo "scan-shift-broken: the shift test missed chain $(SCAN_BROKEN_CHAIN)"; exit 1; }
	@echo "scan-shift-broken: chain $(SCAN_BROKEN_CHAIN) broken at position $(SCAN_BROKEN_POSITION) is caught by both"
