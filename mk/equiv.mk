# ============================================================================
# equiv.mk  Equivalence of the netlists with the RTL
# ============================================================================

.PHONY: equiv equiv-synth equiv-placed equiv-final \
        equiv-synth-broken equiv-placed-broken equiv-final-broken equiv-final-clone-broken

EQUIV_SYNTH_DIR  := $(EQUIV_DIR)/synth
EQUIV_PLACED_DIR := $(EQUIV_DIR)/placed
EQUIV_FINAL_DIR  := $(EQUIV_DIR)/final

EQUIV_PLACED_NETLIST ?= $(SCAN_NETLIST)
EQUIV_FINAL_NETLIST  ?= $(FLOW_RESULTS)/6_final.v

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# $(call equiv_inputs,FOLDER,REFERENCE_OPTIONS,TEMPLATE)
define equiv_inputs
rm -rf $(1) && mkdir -p $(1)/inputs && \
{ $(call equiv_reference,$(1),$(2)) || { tail -5 $(1)/reference.log; exit 1; }; } && \
{ [ -f $(EQUIV_STAGES)/ladder.txt ] || { echo "no synthesis stages in $(EQUIV_STAGES)"; exit 1; }; } && \
cp -r $(EQUIV_STAGES) $(1)/inputs/stages && \
$(call equiv_job,$(3),$(1)/job.yaml)
endef

# the synthesized netlist as it is
equiv_synth_netlist = cp $(FLOW_NETLIST) $(1)/inputs/stx_top.v

# A layout netlist is compared with the copy of the synthesized netlist that
# equiv-synth has just proved equal to the RTL, so the two proofs chain.
# $(call equiv_layout_inputs,FOLDER,NETLIST)
define equiv_layout_inputs
rm -rf $(1) && mkdir -p $(1)/inputs $(1)/copy && \
{ [ -f $(2) ] || { echo "no netlist $(2)"; exit 1; }; } && \
{ [ -f $(EQUIV_SYNTH_DIR)/proved ] || { echo "no proof of the synthesized netlist in $(EQUIV_SYNTH_DIR)"; exit 1; }; } && \
$(call equiv_drop_scan_out,$(EQUIV_SYNTH_DIR)/inputs/stx_top.v,$(1)/copy/synth.v) && \
$(call equiv_job,tools/equiv/placed.yaml,$(1)/job.yaml)
endef

# placed netlist: scan outputs off
equiv_placed_netlist = $(call equiv_drop_scan_out,$(EQUIV_PLACED_NETLIST),$(1)/copy/layout.v)

# final netlist: also without the cells that drive nothing
equiv_final_netlist = $(call equiv_drop_scan_out,$(EQUIV_FINAL_NETLIST),$(1)/copy/ports.v) && \
  $(call equiv_strip_cells,$(1)/copy/ports.v,$(1)/copy/layout.v) > $(1)/copy/cells.log && \
  tail -1 $(1)/copy/cells.log

# clones folded, into the netlist and the golden copy that the check reads
equiv_fold = $(call equiv_fold_clones,$(1)/copy/layout.v,$(1)/inputs/stx_top.v,$(1)/copy/synth.v,$(1)/inputs/synth.v) \
  > $(1)/copy/clones.log && tail -1 $(1)/copy/clones.log

# one gate's inputs swapped in the copy that the check reads
equiv_break = mv $(1)/inputs/stx_top.v $(1)/inputs/intact.v && \
  python3 tools/equiv/break_netlist.py $(1)/inputs/intact.v $(1)/inputs/stx_top.v > $(1)/broken.txt && \
  rm $(1)/inputs/intact.v && cat $(1)/broken.txt

# one register clone's D pin moved to another register's D net, before the
# fold, which then leaves that pin to the checker
equiv_break_clone = mv $(1)/copy/layout.v $(1)/copy/intact.v && \
  python3 tools/equiv/break_netlist.py $(1)/copy/intact.v $(1)/copy/layout.v --clone-pin D > $(1)/broken.txt && \
  rm $(1)/copy/intact.v && cat $(1)/broken.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Only exit 0 passes. A point left open, a budget run out or a crash fails
# the target like a difference.
define equiv_check
( $(call equiv_run,$(1)) ); status=$$?; \
$(call equiv_summary,$(1)); \
if [ $$status -ne 0 ]; then \
  echo "$(2): exit $$status, see $(1)/$(EQUIV_LOG)"; tail -5 $(1)/$(EQUIV_OUT); exit 1; \
fi; \
touch $(1)/proved; \
echo "$(2): proved"
endef

# The broken copy passes only if the checker proves it different, exit 1
# with a difference named. Any other end says nothing of the check.
define equiv_check_broken
( $(call equiv_run,$(1)) ); status=$$?; \
$(call equiv_summary,$(1)); \
if [ $$status -ne $(EQUIV_DIFFERENT) ]; then \
  echo "$(2): exit $$status on the broken netlist, where a difference was due"; exit 1; \
fi; \
$(call equiv_differences_named,$(1)) || \
  { echo "$(2): no difference named in $(1)/report.json"; exit 1; }; \
echo "$(2): the broken netlist is told apart"
endef

equiv: equiv-synth equiv-placed

equiv-synth: synth
	@$(call equiv_inputs,$(EQUIV_SYNTH_DIR),,tools/equiv/synth.yaml)
	@$(call equiv_synth_netlist,$(EQUIV_SYNTH_DIR))
	@$(call equiv_check,$(EQUIV_SYNTH_DIR),equiv-synth)

equiv-placed: equiv-synth scan-netlist
	@$(call equiv_layout_inputs,$(EQUIV_PLACED_DIR),$(EQUIV_PLACED_NETLIST))
	@$(call equiv_placed_netlist,$(EQUIV_PLACED_DIR))
	@$(call equiv_fold,$(EQUIV_PLACED_DIR))
	@$(call equiv_check,$(EQUIV_PLACED_DIR),equiv-placed)

# The flow writes the final netlist; this target does not run the flow.
equiv-final: equiv-synth
	@$(call equiv_layout_inputs,$(EQUIV_FINAL_DIR),$(EQUIV_FINAL_NETLIST))
	@$(call equiv_final_netlist,$(EQUIV_FINAL_DIR))
	@$(call equiv_fold,$(EQUIV_FINAL_DIR))
	@$(call equiv_check,$(EQUIV_FINAL_DIR),equiv-final)

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

equiv-synth-broken: synth
	@$(call equiv_inputs,$(EQUIV_SYNTH_DIR)_broken,,tools/equiv/synth.yaml)
	@$(call equiv_synth_netlist,$(EQUIV_SYNTH_DIR)_broken)
	@$(call equiv_break,$(EQUIV_SYNTH_DIR)_broken)
	@$(call equiv_check_broken,$(EQUIV_SYNTH_DIR)_broken,equiv-synth-broken)

equiv-placed-broken: equiv-synth scan-netlist
	@$(call equiv_layout_inputs,$(EQUIV_PLACED_DIR)_broken,$(EQUIV_PLACED_NETLIST))
	@$(call equiv_placed_netlist,$(EQUIV_PLACED_DIR)_broken)
	@$(call equiv_fold,$(EQUIV_PLACED_DIR)_broken)
	@$(call equiv_break,$(EQUIV_PLACED_DIR)_broken)
	@$(call equiv_check_broken,$(EQUIV_PLACED_DIR)_broken,equiv-placed-broken)

equiv-final-broken: equiv-synth
	@$(call equiv_layout_inputs,$(EQUIV_FINAL_DIR)_broken,$(EQUIV_FINAL_NETLIST))
	@$(call equiv_final_netlist,$(EQUIV_FINAL_DIR)_broken)
	@$(call equiv_fold,$(EQUIV_FINAL_DIR)_broken)
	@$(call equiv_break,$(EQUIV_FINAL_DIR)_broken)
	@$(call equiv_check_broken,$(EQUIV_FINAL_DIR)_broken,equiv-final-broken)

equiv-final-clone-broken: equiv-synth
	@$(call equiv_layout_inputs,$(EQUIV_FINAL_DIR)_clone_broken,$(EQUIV_FINAL_NETLIST))
	@$(call equiv_final_netlist,$(EQUIV_FINAL_DIR)_clone_broken)
	@$(call equiv_break_clone,$(EQUIV_FINAL_DIR)_clone_broken)
	@$(call equiv_fold,$(EQUIV_FINAL_DIR)_clone_broken)
	@$(call equiv_check_broken,$(EQUIV_FINAL_DIR)_clone_broken,equiv-final-clone-broken)
