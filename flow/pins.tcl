# ============================================================================
# pins.tcl  Pin edges of stx_top
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc region_box {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL"} {
    error "pins: no region $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [lindex [$region getBoundaries] 0]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
       [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  if {![llength $found]} {
    error "pins: no port matches $pattern"
  }
  return $found
}

proc bits {name first last} {
  set found {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend found "$name\[$bit\]"
  }
  return $found
}

# ----------------------------------------------------------------------------
# North: sample stream between the calibration stacks
# ----------------------------------------------------------------------------

# Each channel's 12 data bits stand above its pipeline region; the control
# pins of the stream go to the middle, over the framer.
for {set channel 0} {$channel < 8} {incr channel} {
  lassign [region_box ingress_$channel] x0 y0 x1 y1
  set_io_pin_constraint -region top:[format %.2f-%.2f $x0 $x1] \
    -pin_names [bits smp_data [expr {12 * $channel}] [expr {12 * $channel + 11}]]
}
lassign [region_box ingress_0] west
lassign [region_box ingress_7] x0 y0 east
set middle [expr {($west + $east) / 2}]
set_io_pin_constraint -region top:[format %.2f-%.2f [expr {$middle - 60}] [expr {$middle + 60}]] \
  -pin_names [concat smp_valid smp_ready smp_first [ports smp_cell*] [ports smp_tag*]]

# ----------------------------------------------------------------------------
# East: result stream beside the pairing unit
# ----------------------------------------------------------------------------

lassign [region_box pairing] x0 y0 x1 y1
set_io_pin_constraint -region right:[format %.2f-%.2f $y0 $y1] -pin_names [ports res_*]

# ----------------------------------------------------------------------------
# West: clocks at the middle, AXI, resets and test beside the registers
# ----------------------------------------------------------------------------

set middle [expr {$die_y1 / 2}]
set_io_pin_constraint -region left:[format %.2f-%.2f [expr {$middle - 8}] [expr {$middle + 8}]] \
  -pin_names {clk axi_clk}

lassign [region_box regs] x0 y0 x1 y1
set_io_pin_constraint -region left:[format %.2f-%.2f $y0 $y1] \
  -pin_names [concat [ports s_axi_*] rst_n axi_rst_n scan_en test_mode [ports scan_in*] [ports scan_out*]]
