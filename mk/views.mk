# ============================================================================
# views.mk  Hand-off views of the routed stx_top
# ============================================================================

.PHONY: views views-gds views-lef views-liberty views-netlist views-spef views-sdc \
        views-check views-check-gds views-check-lef views-check-sdc views-compare views-broken

# The released database by default, the flow's routed layout. For trials on an unrouted database
# (VIEWS_STAGE=4_cts, which has the clock trees that the port budgets need),
# VIEWS_PARASITICS=none leaves out the SPEF, and every session times the
# wires as pin loads alone. The GDS exists only at 6_final.
VIEWS_DIR     ?= $(BUILD)/views
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_STAGE   ?= 6_final
VIEWS_ODB     ?= $(VIEWS_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_DEF     ?= $(VIEWS_RESULTS)/$(VIEWS_STAGE).def
VIEWS_GDS     ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_WORK  := $(VIEWS_DIR)/work

VIEWS_CORNERS := slow typ fast
VIEWS_MODES   := func shift

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

VIEWS_SRAMS    := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
VIEWS_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
VIEWS_LEFS     := $(VIEWS_TECH_LEF) $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                  $(foreach sram,$(VIEWS_SRAMS),$(KIT_LIBS)/sg13g2_sram/lef/$(sram).lef)

# Liberty of the cells and the SRAMs at each corner
views_kit_liberty = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
                    $(foreach sram,$(VIEWS_SRAMS),$(KIT_LIBS)/sg13g2_sram/lib/$(sram)_$(2).lib)
VIEWS_LIBERTY_slow := $(SLOW_LIBERTY)
VIEWS_LIBERTY_typ  := $(call views_kit_liberty,typ_1p20V_25C,typ_1p20V_25C)
VIEWS_LIBERTY_fast := $(call views_kit_liberty,fast_1p32V_m40C,fast_1p32V_m55C)

# The platform's extraction rules are nominal. The slow corner takes max
# RC and the fast one min RC, the capacitance scaled by the spread of the
# kit's rule sets as at sign-off (flow/open_placed.tcl).
VIEWS_RC_RULES   := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEWS_RC_FACTORS := max 1.12 nom 1.00 min 0.88
VIEWS_RC_slow    := max
VIEWS_RC_typ     := nom
VIEWS_RC_fast    := min

VIEWS_PARASITICS ?= spef
ifeq ($(VIEWS_PARASITICS),none)
views_spef_of    =
VIEWS_SPEF_FILES :=
else
views_spef_of    = $(VIEWS_DIR)/stx_top_$(VIEWS_RC_$(1)).spef
VIEWS_SPEF_FILES := $(foreach rc,max nom min,$(VIEWS_DIR)/stx_top_$(rc).spef)
endif

# model ports within this of flat routed timing
VIEWS_LIMIT_PS ?= 20

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

VIEWS_FILES := $(VIEWS_DIR)/stx_top.gds $(VIEWS_DIR)/stx_top.lef \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/stx_top_$(corner).lib) \
               $(VIEWS_DIR)/stx_top.v $(VIEWS_DIR)/stx_top_physical.v \
               $(VIEWS_SPEF_FILES) \
               $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/stx_top_$(mode).sdc)

views: $(VIEWS_FILES)
	@ls -l $(VIEWS_FILES)

views-gds:     $(VIEWS_DIR)/stx_top.gds
views-lef:     $(VIEWS_DIR)/stx_top.lef
views-liberty: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/stx_top_$(corner).lib)
views-netlist: $(VIEWS_DIR)/stx_top.v
views-spef:    $(VIEWS_DIR)/stx_top_max.spef $(VIEWS_DIR)/stx_top_nom.spef $(VIEWS_DIR)/stx_top_min.spef
views-sdc:     $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/stx_top_$(mode).sdc)

# $(call views_input,FILE)
views_input = { test -s $(1) || { echo "views: no file $(1)"; exit 1; }; }

# A view is written only from parasitics and constraints that all matched.
# $(call views_matched,LOG)
views_matched = if grep -i -m 5 'not found' $(1); then echo "views: unmatched objects in $(1)"; exit 1; fi

# The flow's GDS already holds the SRAMs' layouts.
$(VIEWS_DIR)/stx_top.gds: scripts/views_gds.py
	@$(call views_input,$(VIEWS_GDS))
	@mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_GDS) $@.part
	$(PYTHON_EXE) scripts/views_gds.py $@.part --top stx_top --def $(VIEWS_DEF) \
	  $(foreach sram,$(VIEWS_SRAMS),--macro $(sram) $(KIT_LIBS)/sg13g2_sram/gds/$(sram).gds) \
	  > $(VIEWS_WORK)/gds.log 2>&1 || { cat $(VIEWS_WORK)/gds.log; rm -f $@.part; exit 1; }
	@cat $(VIEWS_WORK)/gds.log
	mv $@.part $@

$(VIEWS_DIR)/stx_top.v $(VIEWS_DIR)/stx_top_physical.v &: scripts/views_netlist.tcl
	@$(call views_input,$(VIEWS_ODB))
	@mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$(VIEWS_DIR)/stx_top.v VIEWS_NETLIST_PHYSICAL=$(VIEWS_DIR)/stx_top_physical.v \
	  VIEWS_NETLIST_REPORT=$(VIEWS_DIR)/stx_top_cells.rpt \
	  $(call views_layout_run,scripts/views_netlist.tcl,$(VIEWS_WORK)/netlist.log) \
	  || { tail -20 $(VIEWS_WORK)/netlist.log; exit 1; }
	@cat $(VIEWS_DIR)/stx_top_cells.rpt

$(VIEWS_DIR)/stx_top_max.spef $(VIEWS_DIR)/stx_top_nom.spef $(VIEWS_DIR)/stx_top_min.spef &: scripts/views_spef.tcl
	@$(call views_input,$(VIEWS_DEF))
	@mkdir -p $(VIEWS_WORK)
	VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_DEF) VIEWS_DIR=$(VIEWS_DIR) \
	  VIEWS_RC_RULES=$(VIEWS_RC_RULES) VIEWS_RC_FACTORS="$(VIEWS_RC_FACTORS)" \
	  $(call views_openroad_run,scripts/views_spef.tcl,$(VIEWS_WORK)/spef.log) \
	  || { tail -20 $(VIEWS_WORK)/spef.log; exit 1; }
	@grep -E '^views_spef|RCX-0107' $(VIEWS_WORK)/spef.log
	@for rc in max nom min; do $(call views_input,$(VIEWS_DIR)/stx_top_$$rc.spef); done

# The abstract writer blocks every layer in use over the whole die, pins
# too, so the obstructions are drawn again around the pins.
$(VIEWS_DIR)/stx_top.lef: scripts/views_lef.tcl scripts/views_lef_fix.py
	@$(call views_input,$(VIEWS_ODB))
	@mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF_RAW=$(VIEWS_WORK)/stx_top_abstract.lef \
	  $(call views_layout_run,scripts/views_lef.tcl,$(VIEWS_WORK)/lef.log) \
	  || { tail -20 $(VIEWS_WORK)/lef.log; exit 1; }
	python3 scripts/views_lef_fix.py $(VIEWS_WORK)/stx_top_abstract.lef --tech $(VIEWS_TECH_LEF) --output $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each mode is evaluated at the slow and the fast corner in sessions of
# their own, as sign-off times them, and the two files are merged. The stem
# is MODE_CORNER.
views_word = $(word $(1),$(subst _, ,$(2)))

$(VIEWS_WORK)/sdc_%.sdc: $(FLOW_SDC) scripts/views_sdc.tcl $(VIEWS_SPEF_FILES)
	@mkdir -p $(VIEWS_WORK)
	VIEWS_MODE=$(call views_word,1,$*) VIEWS_CORNER=$(call views_word,2,$*) \
	  VIEWS_LIBERTY="$(VIEWS_LIBERTY_$(call views_word,2,$*))" VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_DEF) \
	  VIEWS_SPEF="$(call views_spef_of,$(call views_word,2,$*))" \
	  VIEWS_SOURCE_SDC=$(FLOW_SDC) VIEWS_SDC_OUT=$@ VIEWS_PORTS_OUT=$(VIEWS_WORK)/ports_$*.txt \
	  $(call views_openroad_run,scripts/views_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log) \
	  || { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }
	@$(call views_matched,$(VIEWS_WORK)/sdc_$*.log)
	@grep '^views_sdc' $(VIEWS_WORK)/sdc_$*.log

$(VIEWS_DIR)/stx_top_%.sdc: $(VIEWS_WORK)/sdc_%_slow.sdc $(VIEWS_WORK)/sdc_%_fast.sdc scripts/views_sdc_merge.py
	python3 scripts/views_sdc_merge.py $* $(VIEWS_WORK)/sdc_$*_slow.sdc $(VIEWS_WORK)/sdc_$*_fast.sdc --output $@

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# The models are written from mode func without set_driving_cell, which
# names the slow library and would add the clock port's driver to every arc.
$(VIEWS_WORK)/model.sdc: $(VIEWS_DIR)/stx_top_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/stx_top_%.lib: $(VIEWS_WORK)/model.sdc scripts/views_liberty.tcl $(VIEWS_SPEF_FILES)
	@$(call views_input,$(VIEWS_ODB))
	VIEWS_CORNER=$* VIEWS_LIBERTY="$(VIEWS_LIBERTY_$*)" VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF="$(call views_spef_of,$*)" VIEWS_MODEL_SDC=$(VIEWS_WORK)/model.sdc VIEWS_LIBERTY_OUT=$@ \
	  $(call views_layout_run,scripts/views_liberty.tcl,$(VIEWS_WORK)/liberty_$*.log) \
	  || { tail -20 $(VIEWS_WORK)/liberty_$*.log; exit 1; }
	@$(call views_matched,$(VIEWS_WORK)/liberty_$*.log)
	@grep '^views_liberty' $(VIEWS_WORK)/liberty_$*.log

.SECONDARY: $(foreach mode,$(VIEWS_MODES),$(foreach corner,slow fast,$(VIEWS_WORK)/sdc_$(mode)_$(corner).sdc)) \
            $(VIEWS_WORK)/model.sdc

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

VIEWS_CHECK := $(VIEWS_DIR)/check

# A read-back fails on any "not found" from the timer, on an error and on a
# port table that was not written.
# $(call views_timing,NAME,LIBERTY,VERILOG,TOP,SPEF,SDC)
define views_timing
( mkdir -p $(VIEWS_CHECK) && rm -f $(VIEWS_CHECK)/$(strip $(1)).txt && \
VIEWS_LIBERTY="$(strip $(2))" VIEWS_VERILOG=$(strip $(3)) VIEWS_TOP=$(strip $(4)) VIEWS_SPEF="$(strip $(5))" \
  VIEWS_TIMING_SDC=$(strip $(6)) VIEWS_TIMING_OUT=$(VIEWS_CHECK)/$(strip $(1)).txt \
  $(call views_timer_run,scripts/views_timing.tcl,$(VIEWS_CHECK)/$(strip $(1)).log); \
status=$$?; \
unmatched=$$(grep -ci 'not found' $(VIEWS_CHECK)/$(strip $(1)).log); \
errors=$$(grep -c '^Error' $(VIEWS_CHECK)/$(strip $(1)).log); \
printf "%-16s exit %d, %d not found, %d errors, %s\n" $(strip $(1)) $$status $$unmatched $$errors \
  "$$(test -s $(VIEWS_CHECK)/$(strip $(1)).txt && echo 'port table written' || echo 'no port table')"; \
grep -i -m 5 -e 'not found' -e '^Error' $(VIEWS_CHECK)/$(strip $(1)).log; \
[ $$status -eq 0 ] && [ $$unmatched -eq 0 ] && [ $$errors -eq 0 ] && [ -s $(VIEWS_CHECK)/$(strip $(1)).txt ] )
endef

# The model sits in a netlist of its own, whose top can't also be stx_top,
# so its copies of the SDC name no current design.
$(VIEWS_CHECK)/stx_top_model.v: $(VIEWS_DIR)/stx_top.v scripts/views_wrapper.py
	@mkdir -p $(VIEWS_CHECK)
	python3 scripts/views_wrapper.py $< --top stx_top --output $@

$(VIEWS_CHECK)/model_func.sdc: $(VIEWS_DIR)/stx_top_func.sdc
	@mkdir -p $(VIEWS_CHECK)
	grep -v '^current_design' $< > $@

$(VIEWS_CHECK)/model_undriven.sdc: $(VIEWS_WORK)/model.sdc
	@mkdir -p $(VIEWS_CHECK)
	grep -v '^current_design' $< > $@

views-check: views-check-gds views-check-lef views-check-sdc views-compare

views-check-gds: $(VIEWS_DIR)/stx_top.gds
	$(PYTHON_EXE) scripts/views_gds.py $< --top stx_top --def $(VIEWS_DEF) \
	  $(foreach sram,$(VIEWS_SRAMS),--macro $(sram) $(KIT_LIBS)/sg13g2_sram/gds/$(sram).gds)

views-check-lef: $(VIEWS_DIR)/stx_top.lef
	@mkdir -p $(VIEWS_CHECK)
	@VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_DEF) VIEWS_LEF=$< \
	  $(call views_layout_run,scripts/views_lef_check.tcl,$(VIEWS_CHECK)/lef.log); \
	  status=$$?; grep -E '^(size|pins|obstruction|FAIL|PASS|views_lef_check)' $(VIEWS_CHECK)/lef.log \
	  || tail -20 $(VIEWS_CHECK)/lef.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS' $(VIEWS_CHECK)/lef.log

# The SPEF names the antenna cells and their nets, so it is read with the
# netlist that holds the physical cells: func at every corner, shift at the
# slow and the fast one. The netlist without them is read with the func SDC
# alone. No source or helper call may stand in a hand-off SDC.
views-check-sdc: $(VIEWS_DIR)/stx_top.v $(VIEWS_SPEF_FILES) $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/stx_top_$(mode).sdc)
	@for mode in $(VIEWS_MODES); do \
	  if grep -nE '^\s*source\b|-reference_pin|at_mean_arrival|mean_clock_arrival|/opt/signoff' \
	      $(VIEWS_DIR)/stx_top_$$mode.sdc; then \
	    echo "views-check-sdc: stx_top_$$mode.sdc is not standalone"; exit 1; fi; \
	done
	@$(foreach corner,$(VIEWS_CORNERS),$(call views_timing,flat_$(corner),$(VIEWS_LIBERTY_$(corner)),\
	  $(VIEWS_DIR)/stx_top_physical.v,stx_top,$(call views_spef_of,$(corner)),$(VIEWS_DIR)/stx_top_func.sdc) &&) true
	@$(foreach corner,slow fast,$(call views_timing,shift_$(corner),$(VIEWS_LIBERTY_$(corner)),\
	  $(VIEWS_DIR)/stx_top_physical.v,stx_top,$(call views_spef_of,$(corner)),$(VIEWS_DIR)/stx_top_shift.sdc) &&) true
	@$(call views_timing,logical_slow,$(VIEWS_LIBERTY_slow),$(VIEWS_DIR)/stx_top.v,stx_top,,$(VIEWS_DIR)/stx_top_func.sdc)

# The models are held to flat timing with their inputs undriven, as they
# were written. With the SDC's port drivers, a driver sees a model pin as
# one lumped load, and those differences are only reported.
views-compare: views-check-sdc $(VIEWS_CHECK)/stx_top_model.v $(VIEWS_CHECK)/model_func.sdc \
               $(VIEWS_CHECK)/model_undriven.sdc $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/stx_top_$(corner).lib)
	@$(foreach corner,$(VIEWS_CORNERS),$(call views_timing,flat_$(corner)_undriven,$(VIEWS_LIBERTY_$(corner)),\
	  $(VIEWS_DIR)/stx_top_physical.v,stx_top,$(call views_spef_of,$(corner)),$(VIEWS_WORK)/model.sdc) &&) true
	@$(foreach corner,$(VIEWS_CORNERS),$(foreach sdc,undriven func,$(call views_timing,\
	  model_$(corner)$(if $(filter undriven,$(sdc)),_undriven),\
	  $(firstword $(VIEWS_LIBERTY_$(corner))) $(VIEWS_DIR)/stx_top_$(corner).lib,\
	  $(VIEWS_CHECK)/stx_top_model.v,stx_top_model,,$(VIEWS_CHECK)/model_$(sdc).sdc) &&)) true
	python3 scripts/views_compare.py --limit-ps $(VIEWS_LIMIT_PS) \
	  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) \
	    $(VIEWS_CHECK)/flat_$(corner)_undriven.txt $(VIEWS_CHECK)/model_$(corner)_undriven.txt) \
	  $(foreach corner,$(VIEWS_CORNERS),--driven $(corner) $(VIEWS_CHECK)/flat_$(corner).txt $(VIEWS_CHECK)/model_$(corner).txt) \
	  --signoff func/slow setup $(VIEWS_WORK)/ports_func_slow.txt $(VIEWS_CHECK)/flat_slow.txt \
	  --signoff func/fast hold $(VIEWS_WORK)/ports_func_fast.txt $(VIEWS_CHECK)/flat_fast.txt \
	  --signoff shift/slow setup $(VIEWS_WORK)/ports_shift_slow.txt $(VIEWS_CHECK)/shift_slow.txt \
	  --signoff shift/fast hold $(VIEWS_WORK)/ports_shift_fast.txt $(VIEWS_CHECK)/shift_fast.txt \
	  | tee $(VIEWS_CHECK)/compare.rpt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# Each check must fail on a copy with one fault and name the fault.
VIEWS_BROKEN := $(VIEWS_DIR)/broken
VIEWS_BROKEN_CASES := sdc netlist spef liberty lef gds compare standalone

.PHONY: $(addprefix views-broken-,$(VIEWS_BROKEN_CASES))

# The command writes LOG, in which the fault must be named.
# $(call views_caught,NAME,COMMAND,LOG,PATTERN)
define views_caught
if $(2); then \
  tail -5 $(3); echo "$(1): the faulty copy passed"; exit 1; fi; \
grep -m 3 -E '$(4)' $(3) || { tail -5 $(3); echo "$(1): failed without naming the fault"; exit 1; }; \
echo "$(1): caught"
endef

views-broken: $(addprefix views-broken-,$(VIEWS_BROKEN_CASES))

# a port misspelt in the func SDC
views-broken-sdc: $(VIEWS_DIR)/stx_top_func.sdc $(VIEWS_DIR)/stx_top.v
	@mkdir -p $(VIEWS_BROKEN)
	@sed 's/{smp_valid}/{smp_vaild}/' $< > $(VIEWS_BROKEN)/stx_top_func.sdc
	@$(call views_caught,$@,$(call views_timing,broken_sdc,$(VIEWS_LIBERTY_slow),$(VIEWS_DIR)/stx_top.v,stx_top,,\
	  $(VIEWS_BROKEN)/stx_top_func.sdc),$(VIEWS_CHECK)/broken_sdc.log,smp_vaild)

# one instance of a cell that no library holds
views-broken-netlist: $(VIEWS_DIR)/stx_top.v $(VIEWS_DIR)/stx_top_func.sdc
	@mkdir -p $(VIEWS_BROKEN)
	@sed '0,/^ sg13g2_buf_4 /s// sg13g2_buf_44 /' $< > $(VIEWS_BROKEN)/stx_top.v
	@$(call views_caught,$@,$(call views_timing,broken_netlist,$(VIEWS_LIBERTY_slow),$(VIEWS_BROKEN)/stx_top.v,stx_top,,\
	  $(VIEWS_DIR)/stx_top_func.sdc),$(VIEWS_CHECK)/broken_netlist.log,sg13g2_buf_44)

# the first net of the SPEF's name map misspelt
views-broken-spef: $(VIEWS_DIR)/stx_top_max.spef $(VIEWS_DIR)/stx_top_physical.v $(VIEWS_DIR)/stx_top_func.sdc
	@mkdir -p $(VIEWS_BROKEN)
	@awk '/^\*NAME_MAP/ { map = 1 } map && /^\*[0-9]+ / && !done { $$2 = $$2 "_misspelt"; done = 1 } { print }' \
	  $< > $(VIEWS_BROKEN)/stx_top_max.spef
	@$(call views_caught,$@,$(call views_timing,broken_spef,$(VIEWS_LIBERTY_slow),$(VIEWS_DIR)/stx_top_physical.v,stx_top,\
	  $(VIEWS_BROKEN)/stx_top_max.spef,$(VIEWS_DIR)/stx_top_func.sdc),$(VIEWS_CHECK)/broken_spef.log,_misspelt)

# a pin of the slow model misspelt
views-broken-liberty: $(VIEWS_DIR)/stx_top_slow.lib $(VIEWS_CHECK)/stx_top_model.v $(VIEWS_CHECK)/model_func.sdc
	@mkdir -p $(VIEWS_BROKEN)
	@sed 's/pin("res_ready")/pin("res_raedy")/' $< > $(VIEWS_BROKEN)/stx_top_slow.lib
	@grep -q 'res_raedy' $(VIEWS_BROKEN)/stx_top_slow.lib || { echo "$@: no pin res_ready in $<"; exit 1; }
	@$(call views_caught,$@,$(call views_timing,broken_liberty,\
	  $(firstword $(VIEWS_LIBERTY_slow)) $(VIEWS_BROKEN)/stx_top_slow.lib,$(VIEWS_CHECK)/stx_top_model.v,stx_top_model,,\
	  $(VIEWS_CHECK)/model_func.sdc),$(VIEWS_CHECK)/broken_liberty.log,res_ready)

# one signal pin 1 um off its place in the DEF
views-broken-lef: $(VIEWS_DIR)/stx_top.lef
	@mkdir -p $(VIEWS_BROKEN)
	@awk '$$1 == "PIN" && $$2 == "res_last" { pin = 1 } pin && $$1 == "RECT" { $$3 += 1; $$5 += 1; pin = 0 } { print }' \
	  $< > $(VIEWS_BROKEN)/stx_top.lef
	@$(call views_caught,$@,{ VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_DEF) VIEWS_LEF=$(VIEWS_BROKEN)/stx_top.lef \
	  $(call views_layout_run,scripts/views_lef_check.tcl,$(VIEWS_BROKEN)/lef.log) \
	  && grep -q '^PASS' $(VIEWS_BROKEN)/lef.log; },$(VIEWS_BROKEN)/lef.log,^FAIL)

# an SRAM's own GDS in place of the block's
views-broken-gds:
	@mkdir -p $(VIEWS_BROKEN)
	@$(call views_caught,$@,$(PYTHON_EXE) scripts/views_gds.py $(KIT_LIBS)/sg13g2_sram/gds/$(firstword $(VIEWS_SRAMS)).gds \
	  --top stx_top --def $(VIEWS_DEF) > $(VIEWS_BROKEN)/gds.log 2>&1,$(VIEWS_BROKEN)/gds.log,^FAIL)

# a model 30 ps slower to one sampled output than it is
views-broken-compare:
	@$(call views_input,$(VIEWS_CHECK)/model_slow_undriven.txt)
	@mkdir -p $(VIEWS_BROKEN)
	@awk '$$1 == "res_valid" { $$5 = sprintf("%.4f", $$5 + 0.030) } { print }' $(VIEWS_CHECK)/model_slow_undriven.txt \
	  > $(VIEWS_BROKEN)/model_slow_undriven.txt
	@$(call views_caught,$@,python3 scripts/views_compare.py --limit-ps $(VIEWS_LIMIT_PS) \
	  --corner slow $(VIEWS_CHECK)/flat_slow_undriven.txt $(VIEWS_BROKEN)/model_slow_undriven.txt \
	  > $(VIEWS_BROKEN)/compare.log 2>&1,\
	  $(VIEWS_BROKEN)/compare.log,^FAIL)

# a corner file that still sources the helper
views-broken-standalone: $(VIEWS_WORK)/sdc_func_slow.sdc $(VIEWS_WORK)/sdc_func_fast.sdc
	@mkdir -p $(VIEWS_BROKEN)
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(VIEWS_WORK)/sdc_func_slow.sdc; } > $(VIEWS_BROKEN)/sdc_func_slow.sdc
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(VIEWS_WORK)/sdc_func_fast.sdc; } > $(VIEWS_BROKEN)/sdc_func_fast.sdc
	@$(call views_caught,$@,python3 scripts/views_sdc_merge.py func $(VIEWS_BROKEN)/sdc_func_slow.sdc \
	  $(VIEWS_BROKEN)/sdc_func_fast.sdc --output $(VIEWS_BROKEN)/stx_top_func.sdc > $(VIEWS_BROKEN)/standalone.log 2>&1,\
	  $(VIEWS_BROKEN)/standalone.log,not standalone)
