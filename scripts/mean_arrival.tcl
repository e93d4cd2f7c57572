# ============================================================================
# mean_arrival.tcl  Mean clock arrival of the routed layout at one corner
# ============================================================================

# The port budgets count from each clock's mean arrival at the registers:
# the constraints take it through the register nearest that mean
# (-reference_pin of their input and output delays). This reads the
# constraints with the tree built, as sign-off does, and writes for each
# clock that register and its arrival, midway between early and late, for
# the chip's balancing (integration notes, section 3).
set corner $::env(MEAN_CORNER)
switch -- $corner {
  slow    {set cell_view slow_1p08V_125C;  set sram_view slow_1p08V_125C}
  typical {set cell_view typ_1p20V_25C;    set sram_view typ_1p20V_25C}
  fast    {set cell_view fast_1p32V_m40C;  set sram_view fast_1p32V_m55C}
  default {error "mean_arrival: no corner $corner, only slow, typical or fast"}
}
foreach name {MEAN_NETLIST MEAN_SPEF MEAN_SDC MEAN_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "mean_arrival: $name is not set"
  }
}

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
}
read_verilog $::env(MEAN_NETLIST)
link_design stx_top
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(MEAN_SDC)
read_spef $::env(MEAN_SPEF)

set report [open $::env(MEAN_REPORT) w]
puts $report "mean clock arrival at the registers, corner $corner, ns"
foreach {clock option} [list clk $::clk_arrival axi_clk $::axi_clk_arrival] {
  set i [lsearch $option -reference_pin]
  if {$i < 0} {
    puts "mean_arrival: the constraints name no reference register for $clock"
    exit 1
  }
  set pin [lindex $option [expr {$i + 1}]]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    puts "mean_arrival: no arrival at [get_full_name $pin]"
    exit 1
  }
  puts $report [format "%-8s %7.3f  %s (early %.3f, late %.3f)" $clock [expr {($early + $late) / 2.0}] \
                  [get_full_name $pin] $early $late]
}
close $report
