# ============================================================================
# signoff.mk  Sign-off runs and the project's own checks
# ============================================================================

.PHONY: signoff-function early sinks signoff signoff-drc-extra

SIGNOFF_CONFIG := signoff/stx_top.toml
SIGNOFF_OUT    := build/signoff
KIT_LIBS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY   := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
                  $(KIT_LIBS)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

# lock, design description, bench on the RTL, mutants and coverage
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# constraints against the placed layout
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# The whole sign-off, built to GDS first and followed by the project's own
# checks of the routed database. Both run to their end and the target
# fails if either does. SIGNOFF_FLAGS=--record has the run write its rows
# of runs/signoff.csv for the record check of later runs.
signoff: gds final-netlist
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/stx_top; verdict=$$?; \
	  $(MAKE) --no-print-directory final-checks; checks=$$?; \
	  echo "signoff: command exit $$verdict, own checks exit $$checks"; \
	  [ $$verdict -eq 0 ] && [ $$checks -eq 0 ]

# The kit's extra rule sets, which the whole run leaves out (see [decks] in
# the configuration), on the same GDS: a copy of the configuration with
# them switched on, and only the drc check. Each set runs on one thread and
# takes hours at this die size.
signoff-drc-extra: gds
	mkdir -p $(SIGNOFF_OUT)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '/^include = /a name = "stx_top"' $(SIGNOFF_CONFIG) > $(SIGNOFF_OUT)/stx_top_extra.toml
	grep -q '^extra_rules = true$$' $(SIGNOFF_OUT)/stx_top_extra.toml
	signoff run $(SIGNOFF_OUT)/stx_top_extra.toml --only drc --out $(SIGNOFF_OUT)/drc_extra

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# the queue read registers drive one register per lane (design-review R13);
# every other flop is listed, for the cloning step of the layout
sinks: synth
	python3 scripts/sinks_per_flop.py $(FLOW_SYNTH)/stx_top.v $(SLOW_LIBERTY) --match 'u_queue.fill_*' --top 20
