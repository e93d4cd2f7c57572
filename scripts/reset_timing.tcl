# ============================================================================
# reset_timing.tcl  Reset pin to idle outputs, routed layout
# ============================================================================

# corner and inputs
set corner $::env(RESET_CORNER)
switch -- $corner {
  slow    {set cell_view slow_1p08V_125C; set sram_view slow_1p08V_125C}
  fast    {set cell_view fast_1p32V_m40C; set sram_view fast_1p32V_m55C}
  default {error "reset_timing: no corner $corner, only slow or fast"}
}
foreach name {RESET_DEF RESET_SPEF RESET_SDC RESET_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "reset_timing: $name is not set"
  }
}
foreach name {RESET_DEF RESET_SPEF} {
  if {![file exists $::env($name)]} {
    error "reset_timing: no file $::env($name)"
  }
}

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_def $::env(RESET_DEF)

set ::SIGNOFF_MODE func
read_sdc $::env(RESET_SDC)
read_spef $::env(RESET_SPEF)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Asynchronous paths
# ----------------------------------------------------------------------------

# The reset pins are timed from their falling edge at time 0, through the
# synchronizers' clear and the flops' clear-to-output arcs, which the timer
# leaves out unless told.
sta::set_preset_clr_arcs_enabled 1
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports {rst_n axi_rst_n}]

set report [open $::env(RESET_REPORT) w]
puts $report "reset_timing: corner $corner, layout $::env(RESET_DEF)"

# latest fall of each output, from each reset pin
proc latest {from to} {
  set paths [find_timing_paths -from [get_ports $from] -to [get_ports $to] -unconstrained -path_delay max \
               -group_path_count [llength $to] -endpoint_path_count 1]
  set worst ""
  set worst_port ""
  foreach path $paths {
    set arrival [sta::time_sta_ui [$path data_arrival_time]]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
      set worst_port [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $worst_port [llength $paths]]
}

foreach {from group ports} {
  rst_n     core  {smp_ready res_valid}
  axi_rst_n axi   {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}
} {
  lassign [latest $from $ports] worst port count
  if {$worst eq "" || $count == 0} {
    close $report
    error "reset_timing: no path from $from to $ports"
  }
  puts $report [format "idle %-9s %-5s %8.3f ns  %-14s (%d outputs reached)" $from $group $worst $port $count]
}
close $report
