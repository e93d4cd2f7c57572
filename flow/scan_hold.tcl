# ============================================================================
# scan_hold.tcl  scan_en held low for setup work
# ============================================================================

# The SDC of the flow leaves scan_en free, so that the hold repair after the
# tree also sees the shift paths. Their setup belongs to mode shift at 40 ns,
# yet at the functional period the scan_en net to every SCE pin was the
# worst path and the setup repair stopped early on all others (RSZ-9960).
# Timing-driven placement and the setup repair therefore run with scan_en at
# 0, and place_repair.tcl frees it again before the database is written.
set_case_analysis 0 [get_ports scan_en]
