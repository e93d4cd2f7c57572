# ============================================================================
# equiv.mk  Equivalence checker commands, netlists against the RTL
# ============================================================================

EQUIV_DIR      := $(BUILD)/equiv
EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 3600
EQUIV_LOG      := eqcheck.log
EQUIV_OUT      := eqcheck.out

EQUIV_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
              $(EQUIV_KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# The synthesis stages guide the search; the synthesis script writes them
# beside the netlist with synthesize -stages.
EQUIV_STAGES ?= $(FLOW_SYNTH)/stages

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# $(call equiv_reference,FOLDER,OPTIONS)
equiv_reference = gatesyn ref --top stx_top $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) \
  -o $(1)/inputs/reference.v --findings $(1)/inputs/reference.found $(2) $(FLOW_RTL) \
  > $(1)/reference.log 2>&1

# The RTL ties the scan outputs low and the flow connects them to the
# chains. The netlist copies keep scan_out as an internal bus, so the
# chain-end buffers still have a net to drive.
equiv_drop_scan_out = python3 tools/equiv/drop_port.py $(1) $(2) --port scan_out

# ----------------------------------------------------------------------------
# Layout netlist copies
# ----------------------------------------------------------------------------

# Fill, decap, tap and antenna cells drive nothing. The copy goes without
# them, so that the checker reads only cells with a function.
equiv_strip_cells = python3 tools/equiv/strip_cells.py $(1) $(2) $(addprefix --lib ,$(EQUIV_LIBS))

# Paired by name, a clone (NAME_cloneK) has no partner, and with free
# registers the checker merged some clones and found none for others, also
# with both resets named. Each clone is therefore folded into its original
# once every input is seen to come from the original's net, through buffers
# and inverters alike (the clones have a scan_en tree of their own). Where
# the repairs rebuilt a clone's D logic, the clone stays in the copy with its
# output open, and the golden copy gets the original's cell under the
# clone's name, so the checker proves the two D pins equal. A clone whose
# clock or reset differs stops the run.
# $(call equiv_fold_clones,NETLIST,OUTPUT,GOLDEN,GOLDEN_OUTPUT)
equiv_fold_clones = python3 tools/equiv/fold_clones.py $(1) $(2) $(addprefix --lib ,$(EQUIV_LIBS)) \
  --witness $(3) $(4)

# ----------------------------------------------------------------------------
# Checker run
# ----------------------------------------------------------------------------

equiv_comma := ,
equiv_space := $(equiv_comma) $(equiv_comma)
equiv_space := $(subst $(equiv_comma),,$(equiv_space))
EQUIV_LIBERTY := $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# $(call equiv_job,TEMPLATE,JOB)
equiv_job = sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' \
  -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' $(1) > $(2)

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder and reads everything from
# inputs/ below it. build/ is a link into /var/cache.
# $(call equiv_run,FOLDER)
equiv_run = cd $$(readlink -f $(1)) && \
  /usr/bin/time -f 'wall %e s, peak memory %M kB' -o time.txt eqcheck --config job.yaml > eqcheck.out 2>&1

# verdict, run time and memory of a finished run
equiv_summary = grep -h 'Verdict:' $(1)/eqcheck.out | sed 's/^.*\] //' | cut -c1-300; cat $(1)/time.txt

# exit 1 is a proved difference; 2 (no answer), 3 to 5 (refused or not run)
# say nothing about the netlist
EQUIV_DIFFERENT := 1
equiv_differences_named = grep -q '"differences_found": *[1-9]' $(1)/report.json
