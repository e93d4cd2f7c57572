# ============================================================================
# final.mk  Own checks on the routed database
# ============================================================================

.PHONY: final-netlist retimed-check routed-check equiv-final-listed scan-check-final scan-shift-final sinks-final \
        loop-latency-final stage-balance-final utilization-final clock-report-final \
        reset-xcheck-final final-checks

# A failing own check passes its stage only where signoff/pending lists
# its key, a name without a colon, with the figure and the cause.
# $(call listed_miss,KEY,COMMAND)
listed_miss = $(2) || { grep -q '^$(1)[[:space:]]' signoff/pending 2>/dev/null && \
  echo "$(1): a listed miss, see signoff/pending"; }

FINAL_DIR     := $(BUILD)/final
FINAL_NETLIST := $(FINAL_DIR)/6_final.v
FINAL_DEF     := $(FLOW_RESULTS)/6_final.def

# ----------------------------------------------------------------------------
# Netlist of the routed database
# ----------------------------------------------------------------------------

final-netlist: route
	mkdir -p $(FINAL_DIR)
	$(call scan_netlist_run,$(FLOW_RESULTS)/6_final.odb,$(FINAL_NETLIST),$(FINAL_DIR)/netlist.log) \
	  || { tail -20 $(FINAL_DIR)/netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off checks of the routed layout
# ----------------------------------------------------------------------------

# Placement, macros, supplies, routing and antennas, constraints, slack and
# the slew, load and fanout limits in both modes at both corners. A failure
# that signoff/pending lists leaves the verdict OPEN, and only an unlisted
# one fails the target.
ROUTED_CHECKS := placement,macros,grid,routing,antenna,slack,electrical,constrained,exceptions,sdc

routed-check: route
	signoff run $(SIGNOFF_CONFIG) --only $(ROUTED_CHECKS) --out $(SIGNOFF_OUT)/routed

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

scan-check-final: final-netlist
	python3 scripts/scan_chains.py check $(FINAL_NETLIST) $(SCAN_CHAINS)

scan-shift-final: final-netlist
	@$(call scan_shift_run,$(FINAL_DIR)/shift,$(SCAN_MODELS) $(FINAL_NETLIST) $(SCAN_BENCH),\
	  +chains=$(SCAN_CHAINS) +seed=$(SCAN_SEED),$(FINAL_DIR)/shift.log); \
	  status=$$?; grep 'scan:' $(FINAL_DIR)/shift.log || tail -20 $(FINAL_DIR)/shift.log; exit $$status

sinks-final: final-netlist
	@$(call listed_miss,sinks_per_flop,python3 scripts/sinks_per_flop.py $(FINAL_NETLIST) $(SLOW_LIBERTY) --limit 24 --top 20)

loop-latency-final: final-netlist
	$(MAKE) --no-print-directory loop-latency LOOP_NETLIST=$(FINAL_NETLIST)

utilization-final: route
	@$(call listed_miss,utilization,$(MAKE) --no-print-directory utilization UTIL_DEF=$(FINAL_DEF))

reset-xcheck-final: final-netlist
	$(MAKE) --no-print-directory reset-xcheck GATE_NETLIST=$(FINAL_NETLIST)

stage-balance-final: route
	rm -f $(FINAL_DIR)/stage_balance.rpt
	mkdir -p $(FINAL_DIR)
	PLACED_DEF=$(FINAL_DEF) PLACED_SDC=$(FLOW_SDC) PLACED_EXTRACT=1 STAGE_REPORT=$(FINAL_DIR)/stage_balance.rpt \
	  $(STA_RUN) scripts/stage_balance.tcl > $(FINAL_DIR)/stage_balance.log 2>&1; \
	  status=$$?; cat $(FINAL_DIR)/stage_balance.rpt 2>/dev/null || tail -5 $(FINAL_DIR)/stage_balance.log; exit $$status

clock-report-final: route
	@$(call listed_miss,clock_trees,$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(FINAL_DEF))

# every register that the cloning step copied is listed under [[retimed]]
# in the sign-off configuration
retimed-check: route
	cd scripts && python3 retimed_registers.py $(FLOW_NETLIST) --chains $(FLOW_RESULTS)/scan_chains.txt \
	  --limit 22 --group 18 --broadcast 64 --broadcast-group 16 \
	  --clone-log $(FLOW_LOGS)/3_3_place_gp.log --groute-log $(FLOW_LOGS)/5_1_grt.log \
	  --eco-log $(FLOW_LOGS)/5_2_route.log \
	  --config $(ROOT)/$(SIGNOFF_CONFIG) --toml $(FLOW_DIR)/retimed.toml

# the proof of the routed netlist, or its listed miss
equiv-final-listed:
	@$(call listed_miss,equiv_final,$(MAKE) --no-print-directory equiv-final)

# every own check of the routed database, each run whatever the others give
FINAL_CHECKS := retimed-check scan-check-final scan-shift-final sinks-final loop-latency-final stage-balance-final \
                utilization-final clock-report-final reset-xcheck-final reset-sweep sync-check

final-checks: final-netlist
	@bash scripts/stages.sh $(FINAL_CHECKS)
