# ============================================================================
# eco1.mk  Functional ECO 1 on the routed layout of release 1.0
# ============================================================================

.PHONY: eco1-equiv-final eco1-sync-check eco1-sync-check-broken eco1-mutants-resets eco1-axi-sim eco1-src eco1-synth eco1-cones eco1-route eco1-netlist eco1-function eco1-routed-check \
        eco1-equiv eco1-checks eco1-signoff eco1-picture eco1-sdf-sim-slow eco1-sdf-sim-fast \
        eco1-cases-slow eco1-cases-fast eco1-tchk-slow eco1-tchk-fast eco1-tchk-broken

# The build no longer includes this file: rtl/ and tb/ hold the patched
# sources, and the layout is made by the whole flow. It runs as it stands
# at the commit tagged release-1.1 (37459eb), where it was mk/eco1.mk and
# tools/eco1/ held tools/eco1.mk and tools/eco1_route.tcl; there, release
# 1.0's RTL, testbench and flow built R30, and the ECO patched a copy of
# rtl/ and tb/, synthesized it with the frozen settings and changed R30's
# routed database by a script.
ECO1_DIR      := $(BUILD)/eco1
ECO1_SRC      := $(ECO1_DIR)/src
ECO1_PATCHES  := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_SYNTH    := $(ECO1_DIR)/synth
ECO1_NETLIST  := $(ECO1_SYNTH)/stx_top.v
ECO1_FLOW     := $(ECO1_DIR)/flow
ECO1_RESULTS  := $(ECO1_FLOW)/results/ihp-sg13g2/stx_top/base
ECO1_STAMPS   := $(ECO1_DIR)/stamps
ECO1_FINAL    := $(ECO1_DIR)/final
ECO1_CONFIG   := signoff/stx_top_eco1.toml
ECO1_SOURCES   = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/*/*.v))

# the patched RTL in the frozen flow's order, package first, for a recipe
ECO1_RTL = $$(echo $(ECO1_SRC)/rtl/stx_pkg.sv $$(ls $(ECO1_SRC)/rtl/*.sv | grep -v '/stx_pkg\.sv$$' | sort))

# A stage runs again when its inputs' content changes, as in mk/flow.mk.
define eco1_stage
hash=$$(sha256sum $(2) | cut -c1-64 | sha256sum | cut -c1-64); \
if [ "$$(cat $(ECO1_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ] && ls $(3) > /dev/null 2>&1; then \
  echo "eco1 $(1): inputs unchanged"; \
else \
  rm -f $(ECO1_STAMPS)/$(1) && mkdir -p $(ECO1_STAMPS) && \
  { $(4); } && echo "$$hash" > $(ECO1_STAMPS)/$(1); \
fi
endef

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Each patch must apply with no fuzz and no offset.
ECO1_SRC_RUN = rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp -r rtl tb $(ECO1_SRC)/ && \
  for patch in $(ECO1_PATCHES); do \
    ( cd $(ECO1_SRC) && patch -p1 -F0 -N --dry-run < $(ROOT)/$$patch ) > $(ECO1_DIR)/patch.log 2>&1 \
      || { cat $(ECO1_DIR)/patch.log; echo "eco1-src: $$patch does not apply"; exit 1; }; \
    if grep -Eq 'offset|fuzz' $(ECO1_DIR)/patch.log; then \
      cat $(ECO1_DIR)/patch.log; echo "eco1-src: $$patch applies only with an offset or fuzz"; exit 1; fi; \
    ( cd $(ECO1_SRC) && patch -p1 -F0 -N -s < $(ROOT)/$$patch ) || exit 1; \
    echo "eco1-src: $$patch applies cleanly"; \
  done && \
  python3 scripts/eco_design.py design.json $(ECO1_SRC) $(ECO1_DIR)/design.json

eco1-src:
	@mkdir -p $(ECO1_DIR)
	@$(call eco1_stage,src,$(ECO1_PATCHES) $(ECO1_SOURCES) design.json scripts/eco_design.py,$(ECO1_DIR)/design.json,$(ECO1_SRC_RUN))

# ----------------------------------------------------------------------------
# Synthesis and changed cones
# ----------------------------------------------------------------------------

# The stamp is the one that make synth keeps, so that the proof's own call
# of it finds the netlist current.
eco1-synth: eco1-src
	@$(call eco1_stage,synth,$(SYNTH_TOOL_INPUTS) $(ECO1_RTL) $(FLOW_SDC),$(ECO1_NETLIST),$(ECO1_SYNTH_RUN))

# The composed netlist is R30's synthesized netlist with the same edits as
# the layout's, which the sign-off command's proof of the layout compares
# with (files.synth): the patched synthesis draws the lanes anew, and their
# multipliers can't be matched against R30's within its time-outs.
ECO1_COMPOSED := $(ECO1_DIR)/composed.v
ECO1_CONES_RUN = python3 scripts/eco_cones.py $(FLOW_NETLIST) $(ECO1_NETLIST) \
  --scope u_axi. --scope 'u_regs.clk_ready$$' $(addprefix --liberty ,$(SLOW_LIBERTY)) \
  --tcl $(ECO1_DIR)/cones.tcl --report $(ECO1_DIR)/cones.rpt --composed $(ECO1_COMPOSED)

eco1-cones: synth eco1-synth
	@$(call eco1_stage,cones,scripts/eco_cones.py $(FLOW_NETLIST) $(ECO1_NETLIST),$(ECO1_DIR)/cones.tcl $(ECO1_COMPOSED),$(ECO1_CONES_RUN))
	@head -4 $(ECO1_DIR)/cones.rpt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stage starts from a copy of R30's final database and ends, as the
# flow does, with the finish and GDS steps.
ECO1_ROUTE_INPUTS := flow/eco1.tcl flow/eco_netlist.tcl tools/eco1_route.tcl tools/eco1.mk
ECO1_ROUTE_RUN = rm -rf $(ECO1_FLOW) && mkdir -p $(ECO1_RESULTS) && \
  cp $(FLOW_RESULTS)/6_final.odb $(ECO1_RESULTS)/eco_start.odb && \
  cp $(FLOW_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc && \
  { $(ECO1_LAYOUT_STAGE) > $(ECO1_DIR)/eco1_stage.log 2>&1 || { tail -20 $(ECO1_DIR)/eco1_stage.log; exit 1; }; } && \
  rm $(ECO1_RESULTS)/eco_start.odb && \
  { $(ECO1_LAYOUT_FINISH) > $(ECO1_DIR)/eco1_finish.log 2>&1 || { tail -20 $(ECO1_DIR)/eco1_finish.log; exit 1; }; } && \
  grep '^eco1:\|^eco_netlist:' $(ECO1_DIR)/eco1_stage.log

eco1-route: route eco1-cones
	@$(call eco1_stage,route,$(ECO1_ROUTE_INPUTS) $(ECO1_DIR)/cones.tcl $(FLOW_STAMPS)/route,$(ECO1_RESULTS)/6_final.gds,$(ECO1_ROUTE_RUN))

eco1-picture: eco1-route
	$(MAKE) --no-print-directory unit-picture UNIT_PICTURE_DEF=$(ECO1_RESULTS)/6_final.def \
	  UNIT_PICTURE_PNG=$(ECO1_DIR)/stx_top_units.png

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# the bench, mutants and coverage on the patched RTL
eco1-function: eco1-src
	signoff run $(ECO1_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/eco1_function

# the routed checks, the frozen comparison with R30 and the proof against
# the patched RTL's netlist
eco1-routed-check: eco1-route
	signoff run $(ECO1_CONFIG) --only $(ROUTED_CHECKS),frozen --out $(SIGNOFF_OUT)/eco1_routed

# the whole run, then the own checks of the ECO's database
eco1-signoff: eco1-route eco1-netlist
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/stx_top_eco1; verdict=$$?; \
	  $(MAKE) --no-print-directory eco1-checks; checks=$$?; \
	  echo "eco1-signoff: command exit $$verdict, own checks exit $$checks"; \
	  [ $$verdict -eq 0 ] && [ $$checks -eq 0 ]

# ----------------------------------------------------------------------------
# Own checks of the ECO's database
# ----------------------------------------------------------------------------

ECO1_FINAL_NETLIST := $(ECO1_FINAL)/6_final.v
ECO1_CHAINS        := $(ECO1_RESULTS)/scan_chains.txt
ECO1_TB            := $(ECO1_SRC)/tb

eco1-netlist: eco1-route
	@mkdir -p $(ECO1_FINAL)
	@$(call scan_netlist_run,$(ECO1_RESULTS)/6_final.odb,$(ECO1_FINAL_NETLIST),$(ECO1_FINAL)/netlist.log) \
	  || { tail -20 $(ECO1_FINAL)/netlist.log; exit 1; }

# The patched synthesis against the patched RTL, as equiv-synth does for
# R30, and the ECO's routed netlist against the composed netlist, register
# by register, as equiv-final does. The composed netlist against the
# patched RTL was left undecided by the checker (no relation between the
# registers found with R30's synthesis stages as hints); the sign-off
# command's rtl check compares the routed netlist with the patched RTL.
ECO1_EQUIV       = $(MAKE) --no-print-directory FLOW_RTL="$(ECO1_RTL)" FLOW_SYNTH=$(ECO1_SYNTH) FLOW_STAMPS=$(ECO1_STAMPS)
ECO1_EQUIV_FINAL := $(ECO1_DIR)/equiv/final

eco1-equiv: eco1-route
	@$(ECO1_EQUIV) EQUIV_DIR=$(ECO1_DIR)/equiv_synth FLOW_NETLIST=$(ECO1_NETLIST) \
	  EQUIV_STAGES=$(ECO1_SYNTH)/stages equiv-synth
	@$(MAKE) --no-print-directory eco1-equiv-final

eco1-equiv-final: EQUIV_FINAL_NETLIST := $(ECO1_RESULTS)/6_final.v
eco1-equiv-final:
	@rm -rf $(ECO1_EQUIV_FINAL) && mkdir -p $(ECO1_EQUIV_FINAL)/inputs $(ECO1_EQUIV_FINAL)/copy
	@test -s $(ECO1_COMPOSED) || { echo "eco1-equiv-final: no composed netlist $(ECO1_COMPOSED)"; exit 1; }
	@$(call equiv_drop_scan_out,$(ECO1_COMPOSED),$(ECO1_EQUIV_FINAL)/copy/synth.v)
	@$(call equiv_job,tools/equiv/placed.yaml,$(ECO1_EQUIV_FINAL)/job.yaml)
	@$(call equiv_final_netlist,$(ECO1_EQUIV_FINAL))
	@$(call equiv_fold,$(ECO1_EQUIV_FINAL))
	@$(call equiv_check,$(ECO1_EQUIV_FINAL),eco1-equiv-final)

eco1-scan-check: eco1-netlist
	python3 scripts/scan_chains.py check $(ECO1_FINAL_NETLIST) $(ECO1_CHAINS)

eco1-scan-shift: eco1-netlist
	@$(call scan_shift_run,$(ECO1_FINAL)/shift,$(SCAN_MODELS) $(ECO1_FINAL_NETLIST) $(ECO1_TB)/scan/stx_scan_tb.sv,\
	  +chains=$(ECO1_CHAINS) +seed=$(SCAN_SEED),$(ECO1_FINAL)/shift.log); \
	  status=$$?; grep 'scan:' $(ECO1_FINAL)/shift.log || tail -20 $(ECO1_FINAL)/shift.log; exit $$status

eco1-sinks: eco1-netlist
	@$(call listed_miss,sinks_per_flop,python3 scripts/sinks_per_flop.py $(ECO1_FINAL_NETLIST) $(SLOW_LIBERTY) --limit 24 --top 20)

eco1-loop-latency: eco1-netlist
	$(MAKE) --no-print-directory loop-latency LOOP_NETLIST=$(ECO1_FINAL_NETLIST) MEASURE_DIR=$(ECO1_DIR)/measure

eco1-utilization: eco1-route
	@$(call listed_miss,utilization,$(MAKE) --no-print-directory utilization \
	  UTIL_DEF=$(ECO1_RESULTS)/6_final.def MEASURE_DIR=$(ECO1_DIR)/measure)

eco1-stage-balance: eco1-route
	rm -f $(ECO1_FINAL)/stage_balance.rpt
	mkdir -p $(ECO1_FINAL)
	PLACED_DEF=$(ECO1_RESULTS)/6_final.def PLACED_SDC=$(FLOW_SDC) PLACED_EXTRACT=1 \
	  STAGE_REPORT=$(ECO1_FINAL)/stage_balance.rpt \
	  $(STA_RUN) scripts/stage_balance.tcl > $(ECO1_FINAL)/stage_balance.log 2>&1; \
	  status=$$?; cat $(ECO1_FINAL)/stage_balance.rpt 2>/dev/null || tail -5 $(ECO1_FINAL)/stage_balance.log; exit $$status

eco1-clock-report: eco1-route
	@$(call listed_miss,clock_trees,$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO1_RESULTS)/6_final.def \
	  FLOW_DIR=$(ECO1_DIR))

eco1-reset-xcheck: eco1-netlist
	$(MAKE) --no-print-directory reset-xcheck GATE_NETLIST=$(ECO1_FINAL_NETLIST) GATE_DIR=$(ECO1_DIR)/gate \
	  GATE_MASTER=$(ECO1_TB)/stx_tb_axi.sv GATE_XCHECK_BENCH=$(ECO1_TB)/gate/stx_gate_xcheck_tb.sv

eco1-reset-sweep: eco1-netlist
	$(MAKE) --no-print-directory reset-sweep GATE_NETLIST=$(ECO1_FINAL_NETLIST) GATE_DIR=$(ECO1_DIR)/gate \
	  GATE_MASTER=$(ECO1_TB)/stx_tb_axi.sv GATE_SWEEP_BENCH=$(ECO1_TB)/gate/stx_gate_sweep_tb.sv

ECO1_CHECKS := eco1-sync-check eco1-scan-check eco1-scan-shift eco1-sinks eco1-loop-latency eco1-stage-balance eco1-utilization \
               eco1-clock-report eco1-reset-xcheck eco1-reset-sweep

eco1-checks: eco1-netlist
	@bash scripts/stages.sh $(ECO1_CHECKS)

# ----------------------------------------------------------------------------
# Routed netlist with its delays
# ----------------------------------------------------------------------------

# The ECO's SPEF comes from its routed check, as R30's from make routed-check.
# The reset test leaves out the rst_n pulses under the specification's
# shortest reset pulse, one clk period.
ECO1_SDF = $(MAKE) --no-print-directory SDF_DIR=$(ECO1_DIR)/sdf SDF_DEF=$(ECO1_RESULTS)/6_final.def \
  sdf_args_resets="+test=resets +period_ns=$(BENCH_PERIOD_NS) +min_reset_pulse_ns=$(BENCH_PERIOD_NS)" \
  SDF_SPEF_DIR=$(SIGNOFF_OUT)/eco1_routed/parasitics GATE_MASTER=$(ECO1_TB)/stx_tb_axi.sv \
  GATE_SWEEP_BENCH=$(ECO1_TB)/gate/stx_gate_sweep_tb.sv \
  SDF_TB_FILES="$(GATE_MODELS) $(ECO1_TB)/stx_tb_axi.sv $(ECO1_TB)/stx_tb_sink.sv $(ECO1_TB)/stx_tb.sv"

eco1-sdf-sim-slow eco1-sdf-sim-fast: eco1-sdf-sim-%: eco1-route
	@$(ECO1_SDF) sdf-sim-$*

# the cases that missed on R30, kept in tests/cases/reset_sweep
eco1-cases-slow eco1-cases-fast: eco1-cases-%: eco1-route
	@$(ECO1_SDF) sdf-sim-$* SDF_DIR=$(ECO1_DIR)/sdf_cases SDF_RUNS=sweep \
	  GATE_SWEEP_PLUSARGS=+cases=tests/cases/reset_sweep/r30_misses.txt

# ----------------------------------------------------------------------------
# Unit bench of the front end and registers, patched
# ----------------------------------------------------------------------------

eco1-axi-sim: eco1-src
	@$(MAKE) --no-print-directory axi-sim AXI_BUILD=$(ECO1_DIR)/axi \
	  AXI_RTL="$(addprefix $(ECO1_SRC)/rtl/,stx_pkg.sv stx_sync.sv stx_reset_sync.sv stx_axi_slave.sv stx_regs.sv)" \
	  AXI_TB="tb/models/sg13g2_mux2_1.v $(ECO1_TB)/unit/stx_regs_tb.sv"

# ----------------------------------------------------------------------------
# Mutants of the new logic against the reset test
# ----------------------------------------------------------------------------

# Each mutant in tests/mutants/eco1_resets.txt is one edit of the patched
# RTL: the synchronizer's second stage stuck at 1, as the sign-off command
# drew it, the synchronizer one stage short, the answer wait one cycle
# short, and clk_ready set without the front end having seen the reset.
# The reset test must fail on every one.
ECO1_MUTANTS := tests/mutants/eco1_resets.txt

eco1-mutants-resets: eco1-src
	@failed=0; count=0; \
	while read -r name file edit; do \
	  case "$$name" in ''|'#'*) continue;; esac; count=$$((count + 1)); \
	  dir=$(ECO1_DIR)/mutants/$$name; rm -rf $$dir && mkdir -p $$dir && cp -r $(ECO1_SRC)/rtl $$dir/ && \
	  sed -i "$$edit" $$dir/rtl/$$file; \
	  if cmp -s $$dir/rtl/$$file $(ECO1_SRC)/rtl/$$file; then echo "$$name: the edit changed nothing"; failed=1; continue; fi; \
	  files="$$dir/rtl/stx_pkg.sv $$(ls $$dir/rtl/*.sv | grep -v '/stx_pkg\.sv$$' | sort) $(BENCH_MODELS) \
	    $(addprefix $(ECO1_TB)/,stx_tb_axi.sv stx_tb_sink.sv stx_tb.sv)"; \
	  $(call sim_verilate,$(BENCH_TOP),$$dir/obj,$$files,$(BENCH_DEFINES)) > $$dir/build.log 2>&1 < /dev/null \
	    || { tail -20 $$dir/build.log; echo "$$name: no build"; failed=1; continue; }; \
	  $(call sim_verilated_run,$(BENCH_TOP),$$dir/obj,+test=resets +period_ns=$(BENCH_PERIOD_NS)) > $$dir/run.log 2>&1 < /dev/null; \
	  last=$$(grep -v '^- ' $$dir/run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "$$name: survived the reset test"; failed=1; \
	  else echo "$$name: caught, $$last: $$(grep -m1 '^ERROR' $$dir/run.log | cut -c1-160)"; fi; \
	done < $(ECO1_MUTANTS); \
	echo "eco1-mutants-resets: $$count mutants"; [ $$count -gt 0 ] && [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# The core reset state's synchronizer
# ----------------------------------------------------------------------------

# The sign-off command's crossing check takes clk and axi_clk as one domain
# and leaves reset-domain crossings out, so it does not see this
# synchronizer (signoff/pending, core_ready_crossing). This check holds its
# structure on the routed netlist: clk_ready_sync reaches the first stage
# alone, and the first stage the second alone.
ECO1_SYNC := --source u_ready_sync.u_bypass/X --stages u_axi.u_core_sync.stage1 u_axi.u_core_sync.stage2

eco1-sync-check: eco1-netlist
	python3 scripts/sync_check.py $(ECO1_FINAL_NETLIST) $(ECO1_SYNC)

# R30's netlist, where clk_ready_sync feeds the front end's logic at once,
# must fail, read as if req and s_axi_rvalid were the stages.
eco1-sync-check-broken:
	@if python3 scripts/sync_check.py $(FINAL_NETLIST) --source u_ready_sync.u_bypass/X \
	    --stages u_axi.req u_axi.s_axi_rvalid > $(ECO1_DIR)/sync_broken.txt 2>&1; then \
	  cat $(ECO1_DIR)/sync_broken.txt; echo "eco1-sync-check-broken: R30's front end passed"; exit 1; fi
	@grep '^FAIL' $(ECO1_DIR)/sync_broken.txt
	@grep -q 'u_ready_sync.u_bypass/X also reaches' $(ECO1_DIR)/sync_broken.txt \
	  || { echo "eco1-sync-check-broken: the extra loads were not named"; exit 1; }
	@echo "eco1-sync-check-broken: R30's clk_ready_sync into the front end's logic is caught"

# ----------------------------------------------------------------------------
# Timing checks of the timed runs against the reset pins
# ----------------------------------------------------------------------------

# The timed reset test and sweep of R32 pass their benches but report setup
# checks, so eco1-sdf-sim-* fail. These targets run both again with a
# logger of the reset pins bound into the benches (tests/diag) and sort
# every check by the pins' state at its time (scripts/tchk_by_reset.py).
# They fail if a check comes with both pins high and settled, or if the
# sort can't run; they decide nothing of the runs' own verdicts.
ECO1_TCHK_DIR := $(ECO1_DIR)/sdf_tchk

eco1-tchk-slow eco1-tchk-fast: eco1-tchk-%: eco1-route
	@$(ECO1_SDF) sdf-sim-$* SDF_DIR=$(ECO1_TCHK_DIR) SDF_RUNS="resets sweep" \
	  GATE_SWEEP_BENCH="$(ECO1_TB)/gate/stx_gate_sweep_tb.sv tests/diag/rst_log_sweep.sv" \
	  SDF_TB_FILES="$(GATE_MODELS) $(ECO1_TB)/stx_tb_axi.sv $(ECO1_TB)/stx_tb_sink.sv $(ECO1_TB)/stx_tb.sv tests/diag/rst_log_tb.sv" \
	  || echo "eco1-tchk-$*: the timed runs fail, as eco1-sdf-sim-$* does; their checks are sorted below"
	@status=0; for run in resets sweep; do \
	  echo "== $$run"; python3 scripts/tchk_by_reset.py $(ECO1_TCHK_DIR)/$*/$$run/checks.txt \
	    $(ECO1_TCHK_DIR)/$*/$$run/sim.log || status=1; done; exit $$status

# A copy of the slow reset test's report with one check moved to 1 us
# after the first release of the resets, when both pins are high, must fail
# the sort.
eco1-tchk-broken:
	@test -s $(ECO1_TCHK_DIR)/slow/resets/checks.txt || { echo "eco1-tchk-broken: run make eco1-tchk-slow first"; exit 1; }
	@moved=$$(awk '$$1 == "RSTLOG" && $$4 == "1" { print $$2 + 1000000; exit }' $(ECO1_TCHK_DIR)/slow/resets/sim.log); \
	  test -n "$$moved" || { echo "eco1-tchk-broken: no reset release in the log"; exit 1; }; \
	  awk -F'\t' -v OFS='\t' -v moved=$$moved 'NR == 2 { $$1 = moved } { print }' $(ECO1_TCHK_DIR)/slow/resets/checks.txt \
	  > $(ECO1_TCHK_DIR)/broken_checks.txt
	@if python3 scripts/tchk_by_reset.py $(ECO1_TCHK_DIR)/broken_checks.txt $(ECO1_TCHK_DIR)/slow/resets/sim.log \
	    > $(ECO1_TCHK_DIR)/broken.txt 2>&1; then cat $(ECO1_TCHK_DIR)/broken.txt; \
	  echo "eco1-tchk-broken: a check with both pins high passed"; exit 1; fi
	@grep -A2 'both pins high' $(ECO1_TCHK_DIR)/broken.txt
	@echo "eco1-tchk-broken: a check with both pins high is caught"
