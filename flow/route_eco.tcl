# ============================================================================
# route_eco.tcl  Timing repair on the detailed routes
# ============================================================================

# Once the router and its antenna rounds are done, setup and hold are
# repaired on extracted wires by the layout tool's routed repair
# (LAYOUT_ECO_TCL), which routes and extracts again after each round. The
# database before it is kept, and the timing after it is reported.
write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

# The route stage's environment carries no hold margin, so the tree stage's
# HOLD_SLACK_MARGIN is given here again.
set ::eco_rules $::env(RCX_RULES)
set ::eco_hold_margin 0.05

# Setup is repaired to a margin over the sign-off extraction's difference
# from the repair's own.
set ::eco_setup_margin 0.2

if {![info exists ::env(LAYOUT_ECO_TCL)]} {
  error "route_eco: no routed repair for this layout tool (LAYOUT_ECO_TCL)"
}
# The fill cells go first, so that the repair has room for its buffers, and
# the fill step after this one fills the rows again.
remove_fillers
define_process_corner -ext_model_index 0 X

# SRAM clock leads and the tree gap on the extracted routes, ahead of the
# routed repair
source [file join [file dirname [info script]] clock_eco.tcl]

if {[catch {source $::env(LAYOUT_ECO_TCL)} message]} {
  puts "route_eco: the routed repair did not run: $message"
}

# flops that the repair took over the sink limit
source [file join [file dirname [info script]] route_sinks.tcl]

# last setup misses of the sign-off extraction, by name
source [file join [file dirname [info script]] route_last.tcl]

# A net that shares its name with an instance makes the written netlist
# unreadable to the sign-off's synthesis ("Failed to detect width for
# identifier"): the cloning step names each clone and its copies' nets after
# the cell, 6,464 nets in R24. Such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet "${name}_net"] ne "NULL"} {
      error "route_eco: ${name}_net exists already"
    }
    $net rename "${name}_net"
    incr renamed
  }
}
puts "route_eco: $renamed nets renamed apart from their cells"

write_db $::env(RESULTS_DIR)/5_2_route_after_eco.odb
eco_extract
set ::timing_report 5_eco_timing.rpt
set ::timing_parasitics none
source [file join [file dirname [info script]] timing.tcl]
