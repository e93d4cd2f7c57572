# ============================================================================
# route_last.tcl  Last setup misses mended by name on the routed database
# ============================================================================

# The sign-off extraction of R46 missed setup by 35.6 ps at one end of
# 55,909 (u_ingress.port_cell[2] to u_ingress.win_offset[11], slow
# corner). On that path an inverter of the repair drives 271 fF at a slew of
# 0.85 ns into a two-input NAND of the smallest size, which takes 1.18 ns to
# drive 81 fF; both are upsized. With the sign-off's extracted wires and
# constraints, replacing the two cells gives that end +0.38 ns and leaves
# the worst setup end of the slow corner at +0.08 ns. Each edit names the
# cell, the master that this layout gives it and the new master; a cell
# that is missing or has another master is reported and left, and the
# sign-off run then shows the miss.
set edits {
  rebuffer215242    sg13g2_inv_2   sg13g2_inv_4
  u_ingress._03094_ sg13g2_nand2_1 sg13g2_nand2_2
}

if {![info exists ::env(LAYOUT_EDITS_TCL)]} {
  error "route_last: no placement and routing of edits for this layout tool (LAYOUT_EDITS_TCL)"
}
source $::env(LAYOUT_EDITS_TCL)

set block [ord::get_db_block]
set db    [ord::get_db]

set planned {}
foreach {name from to} $edits {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "route_last: $name is not in this layout, no edit"
    continue
  }
  if {[[$inst getMaster] getName] ne $from} {
    puts "route_last: $name is a [[$inst getMaster] getName] in this layout, not a $from, no edit"
    continue
  }
  lappend planned $inst $to
}

if {[llength $planned]} {
  # Every other cell stays where it is.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
  last_edits_begin
  foreach {inst to} $planned {
    $inst swapMaster [$db findMaster $to]
    $inst setPlacementStatus PLACED
    puts "route_last: [$inst getName] now a $to"
  }
  last_edits_end
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}
