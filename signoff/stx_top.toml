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
# Register clones
# ----------------------------------------------------------------------------

# The flop cloning step of the placement copies every flop that drives over
# 22 sinks after scan stitching, the step on the global routes any flop that
# the repairs took over 22 since, and the routed database's sink ECO any flop
# that the routed repair took over 24. The entries before the scheduler's are
# written by scripts/retimed_registers.py by that rule, from the
# synthesized netlist, the scan chain order of the placement and the global
# route and route logs. 'make retimed-check' fails when a layout clones a register that they
# leave out. The equivalence checker proves the clones (equiv-final). The
# last entry, the lanes' slot scheduler, is written by hand.

[[retimed]]
registers = [
  "gen_lane[1].u_lane.issue_slot[0]",
  "gen_lane[*].u_lane.bus_even",
  "gen_lane[*].u_lane.bus_odd",
  "gen_lane[*].u_lane.done_valid",
  "gen_lane[*].u_lane.issue_store_select",
  "gen_lane[*].u_lane.issue_word_select",
  "gen_lane[*].u_lane.s02_in_range",
  "gen_lane[*].u_lane.s02_rest[0]",
  "gen_lane[*].u_lane.s03_di",
  "gen_lane[*].u_lane.s03_fi",
  "gen_lane[*].u_lane.s03_sample[13]",
  "gen_lane[*].u_lane.s04_first",
  "gen_lane[*].u_lane.s05_last",
  "gen_lane[*].u_lane.s05_sfd[17]",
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
  "gen_lane[*].u_lane.s20_keep",
  "gen_lane[*].u_lane.s20_slot[0]",
  "gen_lane[*].u_lane.square_first",
  "gen_lane[*].u_lane.square_valid",
  "gen_lane[*].u_lane.u_chi.one_done",
  "u_cfd.div_negative",
  "u_cfd.mux_chan[0]",
  "u_cfd.peak_q",
  "u_cfd.pls_amp_only",
  "u_cfd.pls_chan",
  "u_cfd.pls_first_cell",
  "u_cfd.pls_no_cross",
  "u_cfd.pls_paired",
  "u_cfd.pls_start",
  "u_cfd.pls_tag",
  "u_cfd.short_q",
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
  "u_pairing.report_entry[0]",
  "u_pairing.report_entry[1]",
  "u_pairing.report_entry[2]",
  "u_pairing.sum_diff",
  "u_queue.rsv_valid_q",
]
reason = "After scan stitching the layout clones each flop that drives over 22 sinks, counted through buffers and inverters, in groups of 18 (16 for a flop over 64 sinks). These registers are over that limit in the synthesized netlist."

[[retimed]]
registers = [
  "gen_lane[0].u_lane.issue_index[0]",
  "gen_lane[0].u_lane.s09_divide_only.shift[0]",
  "gen_lane[0].u_lane.u_chi.two_b_bits[15]",
  "gen_lane[1].u_lane.s05_sdd[1]",
  "gen_lane[1].u_lane.s08_det[9]",
  "gen_lane[1].u_lane.u_chi.two_u[38]",
  "u_cfd.equal_q[7]",
  "u_cfd.pls_time[5]",
  "u_ingress.cal_data_q[31]",
  "u_queue.write_even[29]",
]
reason = "The clones of a flop load the scan output of the flop before it in the chain, which takes that flop over 22 sinks in a later round. These registers follow the chain order of this layout."

[[retimed]]
registers = [
  "gen_lane[0].u_lane.s05_sfd[21]",
  "gen_lane[1].u_lane.s06_nfd[12]",
]
reason = "The repairs of placement, clock tree and global routes rebuild logic behind some flops, and the step on the global routes clones each flop that they took over 22 sinks. These registers follow the global route log of this layout."

[[retimed]]
registers = [
  "gen_lane[*].u_lane.issue_index",
  "gen_lane[*].u_lane.issue_slot",
  "gen_lane[*].u_lane.issue_store_select",
  "gen_lane[*].u_lane.s01_slot",
  "gen_lane[*].u_lane.slot_busy",
  "gen_lane[*].u_lane.slot_round",
  "gen_lane[*].u_lane.slot_store",
  "gen_lane[*].u_lane.spare_state",
]
reason = "The lane's slot scheduler starts from constants and counts freely: issue_index and issue_slot, and the slot state that they index (slot_busy, slot_round, slot_store, spare_state, issue_store_select, s01_slot). The layout clones some of its registers, which the entries above list; the check then finds no partner for the rest of the scheduler and reports what they feed as different instead of leaving it to the random runs, so the whole scheduler is listed in both lanes. The layout neither copies nor moves the others; their next state in the routed netlist is proved against the synthesized netlist by the equivalence checker (make equiv-final, in CI as equiv-final-listed), which pairs the clones with their registers, and the synthesized netlist against the RTL (make equiv-synth)."

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# rst_n sets u_core_reset.hold at once, which closes the sample and result
# ports and clears the datapath and register reset synchronizers in
# sequence; hold feeds one synchronizer in each domain (hold_s on clk,
# u_axi.u_run_sync on axi_clk), and each of those the reset sequence alone.
# It is no two-stage chain, so the reset scheme can't take it.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core_reset.hold"]
modes  = ["func"]
reason = "rst_n is held by one asynchronously set flop that starts the reset sequence of the specification, section Resets; its two synchronized copies (hold_s, u_axi.u_run_sync) and the ports it gates are checked by the reset test and the reset sweep"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
modes  = ["func"]
reason = "the axi_clk domain's reset asserts asynchronously and is released through its two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift the resets come straight from the pins"

# clk_ready_sync falls at once with the clk domain's reset, and the front
# end takes it through the two stages of u_axi.u_core_sync. The crossing
# check takes clk and axi_clk as one domain (related_clocks) and leaves
# reset-domain crossings out, so an entry for this synchronizer matches no
# crossing. make sync-check holds its structure on the routed netlist
# instead (signoff/pending, core_ready_crossing).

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
