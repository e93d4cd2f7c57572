# ============================================================================
# gate.mk  Simulator commands of the gate-level reset runs
# ============================================================================

# The netlist runs from X on the kit's cell models and the SRAM models in
# their functional form. Without delays the specify blocks are off.
GATE_SIM_DEFINES := FUNCTIONAL

# GATE_SDF annotates the netlist instead, for a netlist with real delays.
# The notifiers are held, so that a timing check is listed in checks.txt
# rather than turning a synchronizer's first stage to X.
GATE_SDF        ?=
GATE_SDF_CORNER ?= typ

# $(call gate_delays,TOP,DIR)
gate_delays = $(if $(GATE_SDF),+no_notifier -tchk_report $(2)/checks.txt \
                -sdf $(GATE_SDF_CORNER):$(1).dut=$(GATE_SDF),-nospecify)

# $(call gate_run,TOP,DIR,FILES,PLUSARGS,LOG)
gate_run = mkdir -p $(2) && \
  $(call sim_run,$(1),$(2),$(call gate_delays,$(1),$(2)) $(3),$(GATE_SIM_DEFINES),$(4)) > $(5) 2>&1
