# ============================================================================
# clone.mk  Sinks per flop on the placed netlist
# ============================================================================

.PHONY: sinks-placed

# The flow clones flops over the limit after global placement
# (flow/clone.tcl), and every flop must then drive at most 24 sinks. By
# default the check reads the netlist that scan-netlist writes from the
# placed database; SINKS_NETLIST names any other. A miss here is listed
# under its own name, sinks_placed, apart from the routed check's.
ifeq ($(origin SINKS_NETLIST),undefined)
SINKS_NETLIST = $(SCAN_NETLIST)
sinks-placed: scan-netlist
endif

sinks-placed:
	@$(call listed_miss,sinks_placed,python3 scripts/sinks_per_flop.py $(SINKS_NETLIST) $(SLOW_LIBERTY) --limit 24 --top 20)
