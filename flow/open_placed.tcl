# ============================================================================
# open_placed.tcl  Placed stx_top with its func constraints
# ============================================================================

# Both corners, the DEF named by PLACED_DEF, the SDC in mode func (scan_en
# and test_mode held low) and wires estimated from the placement, or
# extracted from a routed DEF where PLACED_EXTRACT is 1.
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_def $::env(PLACED_DEF)

set ::SIGNOFF_MODE func
read_sdc $::env(PLACED_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A caller that sets extract_routed has the DEF extracted if its clock nets
# are routed, and estimated if not.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
    set routed [expr {[$net getWire] ne "NULL"}]
    break
  }
}
set extract [expr {[info exists ::env(PLACED_EXTRACT)] && $::env(PLACED_EXTRACT)}]
if {[info exists ::extract_routed] && $::extract_routed} {
  set extract $routed
}
if {$extract && !$routed} {
  error "$::env(PLACED_DEF) has no routed clock net to extract"
}

# The extraction stays in the database, where the timer does not look, so
# it is handed over through a SPEF per corner. The rules are nominal, and
# the capacitance is scaled by the spread of the kit's magic rule sets
# (1.12 slow, 0.88 fast) as at sign-off. Each adjust_rc factor applies to
# the extracted values, not to those of the call before.
if {$extract} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  foreach {corner factor} {slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    close [file tempfile spef stx_top.spef]
    write_spef $spef
    read_spef -corner $corner $spef
    file delete $spef
  }
} else {
  # setRC.tcl sets the vias to a tenth of the LEF's resistance, which an
  # extraction would take up, so it is read for estimates only.
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
