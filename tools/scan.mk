# ============================================================================
# scan.mk  Tool commands of the scan steps
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist of the placed database
# ----------------------------------------------------------------------------

# $(call scan_netlist_run,PLACED.odb,NETLIST.v,LOG)
scan_netlist_run = NETLIST_ODB=$(1) NETLIST_OUT=$(2) \
  $(LAYOUT_EXE) -exit -no_init scripts/placed_netlist.tcl > $(3) 2>&1

# ----------------------------------------------------------------------------
# Shift test
# ----------------------------------------------------------------------------

# The netlist runs on the kit's cell models with their specify blocks off.
SCAN_SIM_FLAGS := -nospecify

# $(call scan_shift_run,DIR,FILES,PLUSARGS,LOG)
scan_shift_run = $(call sim_run,stx_scan_tb,$(1),$(SCAN_SIM_FLAGS) $(2),,$(3)) > $(4) 2>&1
