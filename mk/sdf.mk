# ============================================================================
# sdf.mk  Routed netlist simulated with its extracted delays
# ============================================================================

.PHONY: sdf-slow sdf-fast sdf-sim-slow sdf-sim-fast sdf-sim-broken

SDF_DIR     ?= $(BUILD)/sdf
SDF_DEF     ?= $(FLOW_RESULTS)/6_final.def
SDF_THREADS := 4

# Sign-off's parasitics of the routed layout, one SPEF per corner, as
# make routed-check leaves them. The rules file's spread (1.12 at slow,
# 0.88 at fast) is already in their capacitance unit.
SDF_SPEF_DIR  ?= $(SIGNOFF_OUT)/routed/parasitics
SDF_SPEF_slow ?= $(SDF_SPEF_DIR)/slow_1p08V_125C.spef
SDF_SPEF_fast ?= $(SDF_SPEF_DIR)/fast_1p32V_m40C.spef

# ----------------------------------------------------------------------------
# SDF and netlist of one corner
# ----------------------------------------------------------------------------

# One timer session per corner. The netlist is written in the same session,
# so that its names are those of the SDF. A second session on that netlist
# writes the earliest clock arrival beside the SDF, for the reset sweep.
sdf-slow sdf-fast: sdf-%:
	@mkdir -p $(SDF_DIR)/$*
	@test -s $(SDF_DEF) || { echo "sdf-$*: no routed layout $(SDF_DEF)"; exit 1; }
	@test -s $(SDF_SPEF_$*) || { echo "sdf-$*: no parasitics $(SDF_SPEF_$*), see make routed-check"; exit 1; }
	@start=$$(date +%s); \
	SDF_CORNER=$* SDF_DEF=$(SDF_DEF) SDF_SPEF=$(SDF_SPEF_$*) SDF_SDC=$(FLOW_SDC) \
	  SDF_OUT=$(SDF_DIR)/$*/stx_top.sdf SDF_NETLIST=$(SDF_DIR)/$*/stx_top.v \
	  openroad -exit -no_init -no_splash -threads $(SDF_THREADS) scripts/sdf_write.tcl \
	  > $(SDF_DIR)/$*/sdf.log 2>&1 || { grep -v '^\[INFO ODB' $(SDF_DIR)/$*/sdf.log | tail -20; exit 1; }; \
	grep '^sdf_write:' $(SDF_DIR)/$*/sdf.log; \
	SDF_CORNER=$* SDF_NETLIST=$(SDF_DIR)/$*/stx_top.v SDF_SPEF=$(SDF_SPEF_$*) SDF_SDC=$(FLOW_SDC) \
	  SDF_OUT=$(SDF_DIR)/$*/stx_top.sdf sta -no_splash -exit scripts/clock_arrival.tcl \
	  > $(SDF_DIR)/$*/arrival.log 2>&1 || { tail -5 $(SDF_DIR)/$*/arrival.log; exit 1; }; \
	grep '^clock_arrival:' $(SDF_DIR)/$*/arrival.log; \
	echo "sdf-$*: $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The workload and reset tests of the top-level testbench, which samples on
# the block's own clock edges, and the reset sweep of the gate-level bench.
# A run passes on the simulator's exit 0, the bench's closing line, a
# complete annotation and an empty timing check report.
SDF_TB_FILES    = $(GATE_MODELS) tb/stx_tb_axi.sv tb/stx_tb_sink.sv tb/stx_tb.sv
SDF_SWEEP_FILES = $(GATE_MODELS) $(GATE_MASTER) $(GATE_SWEEP_BENCH)

SDF_RUNS ?= workload resets sweep

# Every input of the benches changes at time 0 and the netlist settles from
# X through its longest paths, so the first clock edges report setup misses
# while both resets are held. With both resets low the core's registers are
# reset by the reset sequence 3 to 4 clk edges after power-up, and run from
# X until then (the slow workload of R35 showed checks up to 32.1 ns).
# Checks count from 45 ns on, inside the benches' shortest power-up reset
# (four axi_clk periods, 53 ns).
SDF_SETTLE_PS := 45000

# top, plusargs and closing line of each run
sdf_top_workload   = stx_tb
sdf_args_workload  = +test=workload +sink=after_valid +period_ns=$(BENCH_PERIOD_NS)
sdf_pass_workload  = BENCH PASS
sdf_top_resets     = stx_tb
sdf_args_resets    = +test=resets +period_ns=$(BENCH_PERIOD_NS) +min_reset_pulse_ns=$(BENCH_PERIOD_NS)
sdf_pass_resets    = BENCH PASS
sdf_top_sweep      = stx_gate_sweep_tb
# the sweep takes the earliest clock arrival that the SDF step wrote
sdf_args_sweep     = $(GATE_SWEEP_PLUSARGS) +clock_arrival_ps=$$(awk '/^clock_arrival_ps /{print $$2}' $(SDF_DIR)/$*/stx_top.sdf.arrival)
sdf_pass_sweep     = sweep: pass
sdf_pass_registers = BENCH PASS

sdf_files = $(if $(filter stx_tb,$(sdf_top_$(1))),$(SDF_TB_FILES),$(SDF_SWEEP_FILES))

# $(call sdf_judge,RUN,DIR,LOG) prints one line and fails on a miss
define sdf_judge
last=$$($(call sdf_sim_last_line,$(3))); \
violations=$(call sdf_sim_violations,$(2),$(SDF_SETTLE_PS)); \
if { $(call sdf_sim_annotated,$(3)); } > $(2)/annotation.txt; then annotated=yes; else annotated=no; fi; \
if [ $$status -eq 0 ] && [ "$$last" = "$(sdf_pass_$(1))" ] && [ $$annotated = yes ] && [ "$$violations" = 0 ]; then \
  verdict=pass; else verdict=FAIL; fi; \
printf "%-9s %-5s %6d s  exit %d, annotated %s, %s timing checks, last line: %s\n" \
  $(1) $$verdict $$seconds $$status $$annotated $$violations "$$last"; \
if [ "$$violations" != 0 ] && [ "$$violations" != missing ]; then $(call sdf_sim_check_summary,$(2),$(SDF_SETTLE_PS)); fi; \
[ $$verdict = pass ]
endef

sdf-sim-slow: sdf-slow
sdf-sim-fast: sdf-fast

sdf-sim-slow sdf-sim-fast: sdf-sim-%:
	@$(if $(filter-out workload resets sweep,$(SDF_RUNS)),echo "sdf-sim-$*: no run $(filter-out workload resets sweep,$(SDF_RUNS))"; exit 1;) \
	passed=0; failed=0; \
	$(foreach run,$(SDF_RUNS), \
	  dir=$(SDF_DIR)/$*/$(run); log=$$dir/sim.log; start=$$(date +%s); \
	  $(call sdf_sim_run,$(sdf_top_$(run)),$$dir,$*,$(SDF_DIR)/$*/stx_top.sdf, \
	    $(call sdf_files,$(run)) $(SDF_DIR)/$*/stx_top.v,$(sdf_args_$(run)),$$log); \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  if ( $(call sdf_judge,$(run),$$dir,$$log) ); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi;) \
	echo "sdf-sim-$*: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# A run that must fail
# ----------------------------------------------------------------------------

# The register test at the slow corner with both clocks 30% short. The
# timing checks must list setup misses and the run must fail.
SDF_BROKEN_PERIOD_NS := 4.667

sdf-sim-broken: sdf-slow
	@dir=$(SDF_DIR)/broken; log=$$dir/sim.log; start=$$(date +%s); \
	$(call sdf_sim_run,stx_tb,$$dir,slow,$(SDF_DIR)/slow/stx_top.sdf, \
	  $(SDF_TB_FILES) $(SDF_DIR)/slow/stx_top.v,+test=registers +period_ns=$(SDF_BROKEN_PERIOD_NS),$$log); \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if ( $(call sdf_judge,registers,$$dir,$$log) ); then \
	  echo "sdf-sim-broken: the run at $(SDF_BROKEN_PERIOD_NS) ns passed"; exit 1; fi; \
	[ "$(call sdf_sim_setup_misses,$$dir,$(SDF_SETTLE_PS))" -gt 0 ] \
	  || { echo "sdf-sim-broken: no setup miss listed"; exit 1; }; \
	echo "sdf-sim-broken: the run at $(SDF_BROKEN_PERIOD_NS) ns fails with setup misses listed"
