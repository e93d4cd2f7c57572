# ============================================================================
# equiv.mk  Equivalence of the netlists with the RTL
# ============================================================================

.PHONY: equiv equiv-synth equiv-placed equiv-synth-broken equiv-placed-broken

EQUIV_SYNTH_DIR  := $(EQUIV_DIR)/synth
EQUIV_PLACED_DIR := $(EQUIV_DIR)/placed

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

# the placed netlist without the scan outputs
equiv_placed_netlist = $(call equiv_drop_scan_out,$(SCAN_NETLIST),$(1)/inputs/stx_top.v)

# one gate's inputs swapped in the copy that the check reads
equiv_break = mv $(1)/inputs/stx_top.v $(1)/inputs/intact.v && \
  python3 tools/equiv/break_netlist.py $(1)/inputs/intact.v $(1)/inputs/stx_top.v > $(1)/broken.txt && \
  rm $(1)/inputs/intact.v && cat $(1)/broken.txt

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
grep -q 'differences_found": [1-9]' $(1)/report.json || \
  { echo "$(2): no difference named in $(1)/report.json"; exit 1; }; \
echo "$(2): the broken netlist is told apart"
endef

equiv: equiv-synth equiv-placed

equiv-synth: synth
	@$(call equiv_inputs,$(EQUIV_SYNTH_DIR),,tools/equiv/synth.yaml)
	@$(call equiv_synth_netlist,$(EQUIV_SYNTH_DIR))
	@$(call equiv_check,$(EQUIV_SYNTH_DIR),equiv-synth)

equiv-placed: scan-netlist
	@$(call equiv_inputs,$(EQUIV_PLACED_DIR),$(EQUIV_SCAN_REMOVED),tools/equiv/placed.yaml)
	@$(call equiv_placed_netlist,$(EQUIV_PLACED_DIR))
	@$(call equiv_check,$(EQUIV_PLACED_DIR),equiv-placed)

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

equiv-synth-broken: synth
	@$(call equiv_inputs,$(EQUIV_SYNTH_DIR)_broken,,tools/equiv/synth.yaml)
	@$(call equiv_synth_netlist,$(EQUIV_SYNTH_DIR)_broken)
	@$(call equiv_break,$(EQUIV_SYNTH_DIR)_broken)
	@$(call equiv_check_broken,$(EQUIV_SYNTH_DIR)_broken,equiv-synth-broken)

equiv-placed-broken: scan-netlist
	@$(call equiv_inputs,$(EQUIV_PLACED_DIR)_broken,$(EQUIV_SCAN_REMOVED),tools/equiv/placed.yaml)
	@$(call equiv_placed_netlist,$(EQUIV_PLACED_DIR)_broken)
	@$(call equiv_break,$(EQUIV_PLACED_DIR)_broken)
	@$(call equiv_check_broken,$(EQUIV_PLACED_DIR)_broken,equiv-placed-broken)
