# ============================================================================
# route_last.tcl  Last setup misses mended by name on the routed database
# ============================================================================

# The sign-off extraction of R42 missed setup by 1.7 ps at one end of 55,923
# (u_ingress.port_cell[0] to u_ingress.s1_offset[12], slow corner), where
# the routed repair's own extraction left it met. The buffer before the
# flop drives 276 fF of wire at a slew of 0.45 ns, which costs the flop
# 0.47 ns of setup time, so it is upsized. Each edit names the cell, the
# master that this layout gives it and the new master; a cell that is
# missing or has another master is reported and left, and the sign-off run
# then shows the miss.
set edits {
  load_slew203876 sg13g2_buf_4 sg13g2_buf_8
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
