# ============================================================================
# pdn.tcl  Power grid of stx_top
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on Metal1, horizontal straps on Metal5 and vertical straps on
# TopMetal1, which are the block's supply pins. TopMetal2 is left to the
# chip. The rails run parallel to the Metal5 straps and are fed from
# TopMetal1 through via stacks, so each Metal5 strap lies midway between two
# rails (offset 5.5 rows), where it blocks no stack of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 2.20 -pitch 75.60 -offset 20.79
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Denser
# Metal5 straps cross each one and join the TopMetal1 straps above.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 18.90 -offset 4.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
