# ============================================================================
# write_def.tcl  Copy of a layout database as DEF
# ============================================================================

read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
