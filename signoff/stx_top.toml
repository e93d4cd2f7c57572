# ============================================================================
# stx_top.toml  Sign-off configuration of the level stx_top
# ============================================================================

include = "signoff/stx_top.limits.toml"
design  = "design.json"
patience = 4

# clk and axi_clk come from one source with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/stx_top.v"
def   = "build/flow/results/ihp-sg13g2/stx_top/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/stx_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/stx_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stx_top.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched by the flow after the first global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "each domain's reset asserts asynchronously and is released through its two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift the resets come straight from the pins"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection bits carry nothing this block uses"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words: address bits 1 and 0 are ignored (interface document, section 3)"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rule sets are left out of the whole run, as a release of
# over 10,000 cells leaves them out. On R24, sets 1, 2, 3 and 5 ended with
# no marker, and sets 0 and 4 had not ended after more than two hours of a
# single thread each. 'make signoff-drc-extra' runs them on their own; its
# outcome is in runs/ and in the README's sign-off table.
[decks]
extra_rules = false
