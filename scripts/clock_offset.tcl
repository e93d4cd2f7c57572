# ============================================================================
# clock_offset.tcl  Slack between clk and axi_clk, routed layout
# ============================================================================

# corner and inputs
set corner $::env(OFFSET_CORNER)
switch -- $corner {
  slow    {set cell_view slow_1p08V_125C;  set sram_view slow_1p08V_125C}
  typical {set cell_view typ_1p20V_25C;    set sram_view typ_1p20V_25C}
  fast    {set cell_view fast_1p32V_m40C;  set sram_view fast_1p32V_m55C}
  default {error "clock_offset: no corner $corner, only slow, typical or fast"}
}
foreach name {OFFSET_DEF OFFSET_SPEF OFFSET_SDC OFFSET_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_offset: $name is not set"
  }
}
foreach name {OFFSET_DEF OFFSET_SPEF OFFSET_SDC} {
  if {![file exists $::env($name)]} {
    error "clock_offset: no file $::env($name)"
  }
}

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_def $::env(OFFSET_DEF)

set ::SIGNOFF_MODE func
read_sdc $::env(OFFSET_SDC)
read_spef $::env(OFFSET_SPEF)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Worst slack of each direction
# ----------------------------------------------------------------------------

# The slack includes the constraints' uncertainty (0.2 ns setup, 0.05 ns
# hold). An offset of axi_clk behind clk at the ports adds to the setup
# slack of clk to axi_clk and takes from its hold slack; the other
# direction the reverse.
# Port paths are left out: they count from the chip's own clock edges.
proc worst {from to which} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $which \
               -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} {
      continue
    }
    return [list [sta::time_sta_ui [$path slack]] [get_full_name $start] [get_full_name $end]]
  }
  return {}
}

set report [open $::env(OFFSET_REPORT) w]
puts $report "clock_offset: corner $corner, layout $::env(OFFSET_DEF)"
set slack [dict create]
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach {which check} {max setup min hold} {
    set result [worst $from $to $which]
    if {$result eq ""} {
      close $report
      error "clock_offset: no $check path from $from to $to"
    }
    lassign $result value start end
    dict set slack $from,$check $value
    puts $report [format "%-7s to %-7s %-5s %8.3f ns  %s -> %s" $from $to $check $value $start $end]
  }
}

# offset = axi_clk edge less clk edge at the ports
set late  [expr {min([dict get $slack clk,hold], [dict get $slack axi_clk,setup])}]
set early [expr {min([dict get $slack clk,setup], [dict get $slack axi_clk,hold])}]
puts $report [format "axi_clk may lag clk by up to   %8.3f ns" $late]
puts $report [format "axi_clk may lead clk by up to  %8.3f ns" $early]
close $report
