# ============================================================================
# sram_hold.tcl  Hold margin of the SRAM inputs in the repairs
# ============================================================================

# Kept as run R39 used it, sourced by flow/cts_post.tcl after the SDC and by
# flow/route_eco.tcl ahead of the clock ECO. It is not part of the flow.

# The repairs read hold at the SRAM inputs about 35 ps better than the
# sign-off extraction does at the fast corner: with a flow margin of 0.05 ns
# the template SRAMs' data inputs came to +0.017 ns at sign-off (R38), where
# a margin of 0.1 ns left +0.093 ns (R36). The SRAM clock pins therefore
# keep 0.05 ns more hold uncertainty than the registers in the repairs. The
# sign-off modes never read this file.
set sram_clock_pins {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
      lappend sram_clock_pins $pin
    }
  }
}
if {[llength $sram_clock_pins] == 0} {
  error "sram_hold: no SRAM clock pin found"
}
set_clock_uncertainty -hold 0.1 $sram_clock_pins
puts "sram_hold: 0.1 ns of hold uncertainty on [llength $sram_clock_pins] SRAM clock pins"
