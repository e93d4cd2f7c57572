# ============================================================================
# early_registers.tcl  The earliest-clocked registers of clk and their nets
# ============================================================================

# Lists the EARLY_COUNT registers of clk with the earliest clock arrival at
# the slow corner, wires extracted from the routed DEF, each with the clock
# net that drives it and what else that net drives: registers, clock gates,
# tree buffers and SRAM clock pins. A register on a net that also drives
# tree buffers or clock gates hangs above the tree's leaves.

set ::clock_tree_built 1
set ::extract_routed 1
source [file join [file dirname [info script]] .. flow open_placed.tcl]
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner slow > /dev/null

set count $::env(EARLY_COUNT)
set report [open $::env(EARLY_REPORT) w]
set rows {}
foreach pin [get_pins [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    lappend rows [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}
if {![llength $rows]} {
  error "early_registers: no register of clk"
}
set rows [lsort -real -index 0 $rows]
set sum 0.0
foreach row $rows {
  set sum [expr {$sum + [lindex $row 0]}]
}
puts $report [format "clk registers %d, mean arrival %.3f ns at the slow corner" \
  [llength $rows] [expr {$sum / [llength $rows]}]]
puts $report [format "%-8s %-10s %-18s %5s %5s %7s %5s  %s" arrival ahead net flops gates buffers srams register]
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  lassign $row at name
  set net [get_nets -of_objects [get_pins $name]]
  set flops 0
  set gates 0
  set buffers 0
  set srams 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_property [get_cells -of_objects $load] ref_name]
    switch -glob -- $cell {
      sg13g2_*df*  { incr flops }
      sg13g2_*lgcp* { incr gates }
      RM_IHPSG13_* { incr srams }
      default      { incr buffers }
    }
  }
  puts $report [format "%-8.3f %-10.3f %-18s %5d %5d %7d %5d  %s" $at \
    [expr {$sum / [llength $rows] - $at}] [get_full_name $net] $flops $gates $buffers $srams $name]
}
close $report
puts "early_registers: report written"
