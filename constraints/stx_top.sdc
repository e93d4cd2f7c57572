# ============================================================================
# stx_top.sdc  Omegna-STX timing constraints by mode
# ============================================================================

# The mode comes from SIGNOFF_MODE (func or shift). The implementation flow
# reads this file without it and gets the functional clocks with scan_en and
# test_mode left free, so that shift paths are repaired for hold as well.
set stx_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set stx_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set stx_mode $::SIGNOFF_MODE
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$stx_mode eq "shift"} {
  set clk_period     40.0
  set axi_clk_period 40.0
} else {
  set clk_period     6.666
  set axi_clk_period 13.332
}

# axi_clk is clk divided by two outside the block, with rising edges aligned
# at the pins, so the two clocks are timed together. The periods are kept at
# exactly 1:2, 1 ps under the specification's, because 6.667 and 13.333 ns
# have no common multiple in reach and the timer then aligns the wrong edges.
create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]

set_clock_uncertainty -setup 0.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# func holds the test inputs low, shift holds them high. The flow holds only
# test_mode low, which selects the reset bypass, and leaves scan_en free.
if {$stx_mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]

  # scan_en stays free in the flow so that the hold repair sees the shift
  # paths, but their setup belongs to mode shift at 40 ns and is not held to
  # the functional period. The sign-off modes fix scan_en instead.
  set_false_path -setup -from [get_ports scan_en]
}
if {$stx_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$stx_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_arrival     [at_mean_arrival clk]
set axi_clk_arrival [at_mean_arrival axi_clk]

set smp_inputs  [get_ports {smp_valid smp_first smp_cell[*] smp_tag[*] smp_data[*]}]
set smp_outputs [get_ports smp_ready]
set res_inputs  [get_ports res_ready]
set res_outputs [get_ports {res_valid res_last res_data[*]}]
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

if {$stx_mode eq "shift"} {
  # functional ports during shift: a quarter of the period
  set shift_budget [expr {0.25 * $clk_period}]
  set_input_delay  {*}$clk_arrival     -max $shift_budget [concat $smp_inputs $res_inputs]
  set_input_delay  {*}$clk_arrival     -min 0.0           [concat $smp_inputs $res_inputs]
  set_output_delay {*}$clk_arrival     -max $shift_budget [concat $smp_outputs $res_outputs]
  set_output_delay {*}$clk_arrival     -min 0.0           [concat $smp_outputs $res_outputs]
  set_input_delay  {*}$axi_clk_arrival -max $shift_budget $axi_inputs
  set_input_delay  {*}$axi_clk_arrival -min 0.0           $axi_inputs
  set_output_delay {*}$axi_clk_arrival -max $shift_budget $axi_outputs
  set_output_delay {*}$axi_clk_arrival -min 0.0           $axi_outputs
} else {
  # sample stream
  set_input_delay  {*}$clk_arrival -max 2.7 $smp_inputs
  set_input_delay  {*}$clk_arrival -min 0.0 $smp_inputs
  set_output_delay {*}$clk_arrival -max 2.7 $smp_outputs
  set_output_delay {*}$clk_arrival -min 0.0 $smp_outputs

  # result stream
  set_input_delay  {*}$clk_arrival -max 3.0 $res_inputs
  set_input_delay  {*}$clk_arrival -min 0.0 $res_inputs
  set_output_delay {*}$clk_arrival -max 3.0 $res_outputs
  set_output_delay {*}$clk_arrival -min 0.0 $res_outputs

  # AXI4-Lite
  set_input_delay  {*}$axi_clk_arrival -max 6.7 $axi_inputs
  set_input_delay  {*}$axi_clk_arrival -min 0.0 $axi_inputs
  set_output_delay {*}$axi_clk_arrival -max 6.7 $axi_outputs
  set_output_delay {*}$axi_clk_arrival -min 0.0 $axi_outputs
}

# scan ports: a quarter of the period; chain 15 runs on axi_clk
set scan_budget     [expr {0.25 * $clk_period}]
set axi_scan_budget [expr {0.25 * $axi_clk_period}]
set clk_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$clk_arrival     -max $scan_budget     $clk_scan_inputs
set_input_delay  {*}$clk_arrival     -min 0.0              $clk_scan_inputs
set_output_delay {*}$clk_arrival     -max $scan_budget     $clk_scan_outputs
set_output_delay {*}$clk_arrival     -min 0.0              $clk_scan_outputs
set_input_delay  {*}$axi_clk_arrival -max $axi_scan_budget [get_ports scan_in[15]]
set_input_delay  {*}$axi_clk_arrival -min 0.0              [get_ports scan_in[15]]
set_output_delay {*}$axi_clk_arrival -max $axi_scan_budget [get_ports scan_out[15]]
set_output_delay {*}$axi_clk_arrival -min 0.0              [get_ports scan_out[15]]


# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and axi_rst_n assert asynchronously and are released through the
# reset synchronizers, so only a bound on their delay to the first stages is
# kept: one period of the clock each one resets, and no hold check.
set_max_delay -ignore_clock_latency $clk_period     -from [get_ports rst_n]
set_false_path -hold                                -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $axi_clk_period -from [get_ports axi_rst_n]
set_false_path -hold                                -from [get_ports axi_rst_n]
