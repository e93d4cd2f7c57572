# ============================================================================
# stx_top_eco1.toml  Sign-off configuration of functional ECO 1
# ============================================================================

# Release 1.1: R30's routed database with the AXI front end's reset
# crossing mended by a scripted ECO (make eco1-route). The RTL and
# testbench are the frozen ones with the patches of eco/ applied, in the
# copy that make eco1-src writes.
include = "signoff/stx_top_eco1.limits.toml"
design  = "build/eco1/design.json"
patience = 4

# clk and axi_clk come from one source with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

# The proof of the layout (equiv) compares it with the composed netlist:
# R30's synthesized netlist with the same edits as the layout's
# (make eco1-cones). make eco1-equiv proves the composed netlist equal to the
# patched RTL, and the patched synthesis (build/eco1/synth) too.
[files]
synth = "build/eco1/composed.v"
def   = "build/eco1/flow/results/ihp-sg13g2/stx_top/base/6_final.def"
gds   = "build/eco1/flow/results/ihp-sg13g2/stx_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Against R30 the ECO removes the cells of the old cones that no longer
# drive anything: the front end's synthesis cells (u_axi._*_), one cell of
# u_regs and three of the top level that the old cones shared, and the
# repair buffers on those cones (hold*, rebuffer*, fanout*). It moves none.
# Its own cells (eco1_cell_*, the seven new registers and the buffers of
# its repair) are new, and fill cells give way to them.
[frozen]
start  = "build/flow/results/ihp-sg13g2/stx_top/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_axi._*_", "u_regs._*_", "_*_", "hold*", "rebuffer*", "fanout*"]
reason = "the ECO removes the cells of the old cones of the AXI front end, and the repair buffers on them, once the patched cones drive their registers"

# The ECO's size, set from the patch ahead of the run (eco/eco1_rtl.patch,
# make eco1-cones): 432 cells of the changed cones and 7 registers, against
# about 440 cells of the old cones with their 130 repair buffers. The repair
# may add one buffer for each of the 164 rewired registers.
[[goal]]
figure = "cells_added"
max = 650.0

[[goal]]
figure = "cells_removed"
max = 650.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "nets_rerouted"
max = 1200.0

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
# Register clones
# ----------------------------------------------------------------------------

# The flop cloning step of the placement copies every flop that drives over
# 20 sinks after scan stitching. The first two entries are written by
# scripts/retimed_registers.py by that rule, from the synthesized netlist
# and the scan chain order of the placement. 'make retimed-check' fails
# when a placement clones a register that they leave out. The equivalence
# checker proves the clones (equiv-final).

[[retimed]]
registers = [
  "gen_lane[0].u_lane.s05_sfd[19]",
  "gen_lane[1].u_lane.s05_sfd[23]",
  "gen_lane[*].u_lane.bus_even",
  "gen_lane[*].u_lane.bus_odd",
  "gen_lane[*].u_lane.done_valid",
  "gen_lane[*].u_lane.issue_slot[0]",
  "gen_lane[*].u_lane.issue_store_select",
  "gen_lane[*].u_lane.issue_word_select",
  "gen_lane[*].u_lane.s02_in_range",
  "gen_lane[*].u_lane.s02_rest[0]",
  "gen_lane[*].u_lane.s03_di",
  "gen_lane[*].u_lane.s03_fi",
  "gen_lane[*].u_lane.s03_first",
  "gen_lane[*].u_lane.s03_sample[13]",
  "gen_lane[*].u_lane.s04_first",
  "gen_lane[*].u_lane.s05_last",
  "gen_lane[*].u_lane.s06_det_low[34]",
  "gen_lane[*].u_lane.s06_det_upper",
  "gen_lane[*].u_lane.s06_numa_low[34]",
  "gen_lane[*].u_lane.s06_numa_upper",
  "gen_lane[*].u_lane.s06_numb_low[34]",
  "gen_lane[*].u_lane.s06_numb_upper",
  "gen_lane[*].u_lane.s07_last",
  "gen_lane[*].u_lane.s07_numa[42]",
  "gen_lane[*].u_lane.s07_numb[42]",
  "gen_lane[*].u_lane.s08_last",
  "gen_lane[*].u_lane.s09_numb_negative",
  "gen_lane[*].u_lane.s09_only_zero",
  "gen_lane[*].u_lane.s19_last",
  "gen_lane[*].u_lane.s20_b_negative",
  "gen_lane[*].u_lane.s20_keep",
  "gen_lane[*].u_lane.s20_slot[0]",
  "gen_lane[*].u_lane.square_first",
  "gen_lane[*].u_lane.square_valid",
  "gen_lane[*].u_lane.u_chi.one_done",
  "u_cfd.div_negative",
  "u_cfd.found_q",
  "u_cfd.mux_chan[0]",
  "u_cfd.out_phase",
  "u_cfd.peak_q",
  "u_cfd.pls_amp_only",
  "u_cfd.pls_chan",
  "u_cfd.pls_first_cell",
  "u_cfd.pls_no_cross",
  "u_cfd.pls_paired",
  "u_cfd.pls_start",
  "u_cfd.pls_tag",
  "u_cfd.step_q[0]",
  "u_cfd.threshold_q[1]",
  "u_cfd.threshold_q[2]",
  "u_cfd.threshold_q[3]",
  "u_cfd.threshold_q[4]",
  "u_cfd.threshold_q[5]",
  "u_cfd.threshold_q[6]",
  "u_cfd.threshold_q[7]",
  "u_cfd.threshold_q[8]",
  "u_cfd.threshold_q[9]",
  "u_cfd.threshold_q[10]",
  "u_cfd.threshold_q[11]",
  "u_cfd.threshold_q[12]",
  "u_cfd.threshold_q[13]",
  "u_ingress.cal_chan_q[0]",
  "u_ingress.cal_en_q",
  "u_ingress.drain_bank",
  "u_ingress.s2_offset[3]",
  "u_ingress.s2_offset[5]",
  "u_ingress.s2_offset[7]",
  "u_ingress.s2_offset[9]",
  "u_ingress.s2_offset[11]",
  "u_ingress.s2_offset[13]",
  "u_ingress.s3_sum_load",
  "u_pairing.report_data",
  "u_pairing.report_end",
  "u_pairing.report_entry",
  "u_pairing.sum_diff",
  "u_pairing.velocity[0]",
  "u_queue.rsv_valid_q",
]
reason = "After scan stitching the layout clones each flop that drives over 20 sinks, counted through buffers and inverters, in groups of 16. These registers are over that limit in the synthesized netlist."

[[retimed]]
registers = [
  "gen_lane[0].u_lane.s04_ff[0]",
  "gen_lane[0].u_lane.s05_sfd[18]",
  "gen_lane[0].u_lane.s09_divide_b.shift[0]",
  "gen_lane[0].u_lane.u_chi.one_left[1]",
  "gen_lane[1].u_lane.s09_divide_a.divisor[0]",
  "gen_lane[1].u_lane.tpl_write",
  "gen_lane[1].u_lane.u_chi.hold_yd[26]",
  "gen_lane[1].u_lane.u_chi.one_v[41]",
  "u_cfd.threshold_q[0]",
  "u_ingress.bank_peak[0][100]",
  "u_ingress.bank_peak[1][103]",
  "u_queue.release_ptr[5]",
  "u_queue.write_even[19]",
]
reason = "The clones of a flop load the scan output of the flop before it in the chain, which takes that flop over 20 sinks in a later round. These registers follow the chain order of the placement of R27 to R30."

[[retimed]]
registers = ["gen_lane[*].u_lane.slot_busy"]
reason = "The three slot_busy flags are indexed by the cloned issue_slot. With issue_slot listed, the check reports slot_busy as different instead of leaving it to the random runs. The layout neither copies nor moves them; their next state in the routed netlist is proved against the synthesized netlist by the equivalence checker (make eco1-equiv, equiv-final), which pairs the clones of issue_slot with their register."

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "each domain's reset asserts asynchronously and is released through its two-stage reset synchronizer"

# clk_ready_sync falls at once with the clk domain's reset, and the front
# end takes it through the two stages of u_axi.u_core_sync. The crossing
# check takes clk and axi_clk as one domain (related_clocks) and leaves
# reset-domain crossings out: an entry for this synchronizer matched no
# crossing in the run of R32. make eco1-sync-check holds its structure on
# the routed netlist instead (signoff/pending, core_ready_crossing).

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
