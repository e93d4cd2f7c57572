# ============================================================================
# clock_arrival.tcl  Earliest clock arrival of the routed netlist at one corner
# ============================================================================

# The earliest rising edge of clk and axi_clk at the block's registers and
# SRAMs, as the tree delivers it with the sign-off parasitics. A reset pin
# that falls less than this after a clock edge at the ports is inside the
# block before that edge; the reset sweep of the timed runs reads the figure
# from the file that this writes beside the SDF.
set corner $::env(SDF_CORNER)
switch -- $corner {
  slow    {set cell_view slow_1p08V_125C; set sram_view slow_1p08V_125C}
  fast    {set cell_view fast_1p32V_m40C; set sram_view fast_1p32V_m55C}
  default {error "clock_arrival: no corner $corner, only slow or fast"}
}
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
}
read_verilog $::env(SDF_NETLIST)
link_design stx_top
set ::SIGNOFF_MODE func
read_sdc $::env(SDF_SDC)
read_spef $::env(SDF_SPEF)

set arrivals {}
foreach clock {clk axi_clk} {
  # the body runs in another scope, so the clock's name goes in by value
  with_output_to_variable text [list report_clock_latency -clock $clock -digits 3]
  if {![regexp {(?n)^\s*([0-9.]+)\s+([0-9.]+)\s+latency\s*$} $text -> earliest latest]} {
    puts "clock_arrival: no latency of $clock in the timer's report:\n$text"
    exit 1
  }
  lappend arrivals $earliest
}
set arrival_ps [expr {int(round(1000.0 * min([lindex $arrivals 0], [lindex $arrivals 1])))}]
set file [open $::env(SDF_OUT).arrival w]
puts $file "clock_arrival_ps $arrival_ps"
close $file
puts "clock_arrival: $corner, earliest $arrival_ps ps (clk [lindex $arrivals 0] ns, axi_clk [lindex $arrivals 1] ns)"
