# ============================================================================
# lane_synth.mk  Trial synthesis of one fit lane
# ============================================================================

LANE_SYNTH_DIR     := $(BUILD)/lane/synth
LANE_SYNTH_THREADS ?= 4
LANE_SYNTH_KIT           := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LANE_SYNTH_SRAM          := RM_IHPSG13_1P_256x32_c2_bm_bist

# Endpoints are grouped by the stage prefix of their register, so the worst
# path of each loop stage is listed apart. Stage 1 also ends at the template
# address pins.
define LANE_SYNTH_TCL
set out_dir   [lindex $$argv 0]
set sdc_file  [lindex $$argv 1]
set rtl_files [lrange $$argv 2 end]
set kit       $(LANE_SYNTH_KIT)

set_thread_count $(LANE_SYNTH_THREADS)
read_liberty $$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $$kit/sg13g2_sram/lib/$(LANE_SYNTH_SRAM)_slow_1p08V_125C.lib
read_lef -tech $$kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $$kit/sg13g2_sram/lef/$(LANE_SYNTH_SRAM).lef

set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top stx_fit_lane {*}$$rtl_files
link_design stx_fit_lane
set_dont_touch [get_cells -hierarchical *u_cell]
read_sdc $$sdc_file

synthesize
write_netlist $$out_dir/stx_fit_lane.v
report_cell_usage > $$out_dir/cells.rpt
report_design_area >> $$out_dir/cells.rpt
report_estimate > $$out_dir/estimate.rpt
report_checks -group_count 20 -format end > $$out_dir/worst.rpt
report_checks > $$out_dir/worst_path.rpt

# slack of a path report, as written by report_checks
proc worst_to {report} {
  set file [open $$report]
  set text [read $$file]
  close $$file
  return [lindex [regexp -inline {(-?[0-9.]+)\s+slack} $$text] 1]
}

set stages [open $$out_dir/stages.rpt w]
puts $$stages "stage slack(wires) slack(no-wires)"
for {set stage 1} {$$stage <= 28} {incr stage} {
  set prefix [format s%02d_ $$stage]
  set ends [get_pins -quiet -hierarchical $${prefix}*/D]
  if {$$stage == 1} {
    set ends [concat $$ends [get_pins u_template.u_macro/A_ADDR*]]
  }
  if {[llength $$ends] == 0} {
    puts $$stages "$$prefix none"
    continue
  }
  report_checks -to $$ends > $$out_dir/path_$$prefix.rpt
  report_checks -to $$ends -no_wires > $$out_dir/logic_$$prefix.rpt
  puts $$stages [format "%s %s %s" $$prefix [worst_to $$out_dir/path_$$prefix.rpt] [worst_to $$out_dir/logic_$$prefix.rpt]]
}
foreach {name pattern} {chi u_chi.* store g_store*} {
  set ends [get_pins -hierarchical $$pattern/D]
  report_checks -to $$ends > $$out_dir/path_$$name.rpt
  report_checks -to $$ends -no_wires > $$out_dir/logic_$$name.rpt
  puts $$stages [format "%s %s %s" $$name [worst_to $$out_dir/path_$$name.rpt] [worst_to $$out_dir/logic_$$name.rpt]]
}
close $$stages
endef

# $(call lane_synth_run,SDC,FILES)
lane_synth_run = mkdir -p $(LANE_SYNTH_DIR) && \
  $(file > $(LANE_SYNTH_DIR)/lane_synth.tcl,$(LANE_SYNTH_TCL)) \
  gatesyn $(LANE_SYNTH_DIR)/lane_synth.tcl $(LANE_SYNTH_DIR) $(1) $(2) \
  > $(LANE_SYNTH_DIR)/synth.log 2>&1
