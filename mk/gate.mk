# ============================================================================
# gate.mk  Gate-level reset runs on a netlist
# ============================================================================

.PHONY: reset-xcheck reset-xcheck-broken reset-sweep

# The synthesized netlist until a routed one is given. Each run takes its
# own copy, because the flow may write the netlist again meanwhile.
GATE_DIR     := $(BUILD)/gate
GATE_NETLIST ?= $(FLOW_NETLIST)

GATE_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_MODELS := $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(addprefix $(GATE_KIT)/sg13g2_sram/verilog/, \
                 RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                 RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
GATE_MASTER := tb/stx_tb_axi.sv

GATE_XCHECK_BENCH    := tb/gate/stx_gate_xcheck_tb.sv
GATE_SWEEP_BENCH     := tb/gate/stx_gate_sweep_tb.sv
GATE_SWEEP_PLUSARGS  ?= +step_ps=100

# the failing case: the flop of s_axi_bvalid with its reset pin left open
GATE_BROKEN_FLOP := u_axi.s_axi_bvalid
GATE_BROKEN_PORT := s_axi_bvalid

# $(call gate_copy,DIR,NETLIST)
gate_copy = mkdir -p $(1) && \
  { test -s $(2) || { echo "gate: no netlist $(2)"; exit 1; }; } && \
  cp $(2) $(1)/stx_top.v

# $(call gate_seconds,START)
gate_seconds = $$(( $$(date +%s) - $(1) ))

# ----------------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------------

# A run passes only on exit 0 with its closing line "xcheck: pass".
reset-xcheck:
	@$(call gate_copy,$(GATE_DIR)/xcheck,$(GATE_NETLIST))
	@start=$$(date +%s); dir=$(GATE_DIR)/xcheck; \
	$(call gate_run,stx_gate_xcheck_tb,$$dir/sim,$(GATE_MODELS) $$dir/stx_top.v $(GATE_MASTER) \
	  $(GATE_XCHECK_BENCH),,$$dir/xcheck.log); \
	status=$$?; grep 'xcheck:' $$dir/xcheck.log || tail -20 $$dir/xcheck.log; \
	echo "reset-xcheck: $(GATE_NETLIST), $(call gate_seconds,$$start) s"; \
	test $$status -eq 0 && grep -q '^xcheck: pass$$' $$dir/xcheck.log

# The run must fail on the open reset pin and name the output.
reset-xcheck-broken:
	@mkdir -p $(GATE_DIR)/broken
	@python3 tb/gate/rewire_reset.py $(GATE_NETLIST) --instance $(GATE_BROKEN_FLOP) \
	  --output $(GATE_DIR)/broken/netlist.v
	@$(call gate_copy,$(GATE_DIR)/broken,$(GATE_DIR)/broken/netlist.v)
	@start=$$(date +%s); dir=$(GATE_DIR)/broken; \
	if $(call gate_run,stx_gate_xcheck_tb,$$dir/sim,$(GATE_MODELS) $$dir/stx_top.v $(GATE_MASTER) \
	    $(GATE_XCHECK_BENCH),,$$dir/xcheck.log); then \
	  grep 'xcheck:' $$dir/xcheck.log; \
	  echo "reset-xcheck-broken: the open reset pin passed"; exit 1; fi; \
	grep 'xcheck:' $$dir/xcheck.log || tail -20 $$dir/xcheck.log; \
	echo "reset-xcheck-broken: $(call gate_seconds,$$start) s"; \
	grep -q 'xcheck: $(GATE_BROKEN_PORT) is unknown' $$dir/xcheck.log \
	  || { echo "reset-xcheck-broken: $(GATE_BROKEN_PORT) not named"; exit 1; }; \
	echo "reset-xcheck-broken: $(GATE_BROKEN_PORT) with its flop's reset open is caught"

# ----------------------------------------------------------------------------
# Reset sweep across an AXI access
# ----------------------------------------------------------------------------

# Every miss is listed, and a run passes only on exit 0 with its closing
# line "sweep: pass".
reset-sweep:
	@$(call gate_copy,$(GATE_DIR)/sweep,$(GATE_NETLIST))
	@start=$$(date +%s); dir=$(GATE_DIR)/sweep; \
	$(call gate_run,stx_gate_sweep_tb,$$dir/sim,$(GATE_MODELS) $$dir/stx_top.v $(GATE_MASTER) \
	  $(GATE_SWEEP_BENCH),$(GATE_SWEEP_PLUSARGS),$$dir/sweep.log); \
	status=$$?; grep 'sweep:' $$dir/sweep.log || tail -20 $$dir/sweep.log; \
	echo "reset-sweep: $(GATE_NETLIST), $(call gate_seconds,$$start) s"; \
	test $$status -eq 0 && grep -q '^sweep: pass$$' $$dir/sweep.log
