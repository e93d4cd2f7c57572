# ============================================================================
# reset_tree.tcl  Buffer tree of the datapath reset
# ============================================================================

# The repairs strung the synchronized reset of clk out as chains of up to 25
# buffers across the die, and the recovery checks at the far ends missed by
# 1.26 ns on the global routes of R20. The net from the synchronizer's bypass
# multiplexer to its reset pins is rebuilt here as a tree by location, as
# the scan_en tree is, after cloning so that the clones' pins take part. Its
# two lower levels are kept from the repairs.
set block [ord::get_db_block]
set db    [ord::get_db]
set reset_source [[$block findInst u_core_reset.u_dp_sync.u_bypass] findITerm X]
set reset_net    [$reset_source getNet]

# loads behind the buffers and inverters of synthesis and the floorplan's
# repair, by parity
set leaves(0) {}
set leaves(1) {}
set passing {}
set todo [list [list $reset_net 0]]
while {[llength $todo]} {
  lassign [lindex $todo end] net parity
  set todo [lrange $todo 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
    if {[regexp {^sg13g2_(buf|inv)_} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend passing $inst $output
      lappend todo [list [$output getNet] [expr {$parity ^ [string match sg13g2_inv_* $master]}]]
    } else {
      lappend leaves($parity) $iterm
    }
  }
}

foreach iterm [concat $leaves(0) $leaves(1)] {
  $iterm disconnect
}
foreach {inst output} $passing {
  set net [$output getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Groups of eight by location, level by level, up to one buffer whose input
# is returned. The two lower levels are kept from the repairs.
proc reset_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc reset_tree {block db leaves prefix} {
  set tree_cells {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set nodes [lmap iterm $leaves {reset_center $iterm}]
  set level 0
  while {$level == 0 || [llength $nodes] > 1} {
    incr level
    set master [$db findMaster [lindex $tree_cells [expr {min($level, [llength $tree_cells]) - 1}]]]
    set parents {}
    set index 0
    foreach group [scan_partition $nodes 8] {
      set x [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double([llength $group]))}]
      set name "${prefix}_L${level}_$index"
      set buffer [odb::dbInst_create $block $master "${name}_buf"]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm X] connect $net
      foreach node $group {
        [lindex $node 2] connect $net
      }
      if {$level <= 2} {
        lappend ::reset_kept $buffer $net
      }
      lappend parents [list $x $y [$buffer findITerm A]]
      incr index
    }
    set nodes $parents
  }
  list [lindex $nodes 0 2] $level
}

set ::reset_kept {}
set levels 0
if {[llength $leaves(0)]} {
  lassign [reset_tree $block $db $leaves(0) reset_clk] top levels
  $top connect $reset_net
}

# Pins that took the inverted reset hang on a tree behind one inverter.
if {[llength $leaves(1)]} {
  lassign [reset_tree $block $db $leaves(1) reset_clk_n] top inverted_levels
  set master [$db findMaster sg13g2_inv_4]
  set inverter [odb::dbInst_create $block $master reset_clk_n_inv]
  set box [[$reset_source getInst] getBBox]
  $inverter setLocation [$box xMax] [$box yMin]
  $inverter setPlacementStatus PLACED
  set net [odb::dbNet_create $block reset_clk_n]
  [$inverter findITerm Y] connect $net
  [$inverter findITerm A] connect $reset_net
  $top connect $net
}
foreach part $::reset_kept {
  $part setDoNotTouch 1
}
global_connect
puts "reset tree: [llength $leaves(0)] loads, [llength $leaves(1)] loads of the inverted reset,\
[expr {[llength $passing] / 2}] buffers and inverters removed, $levels levels"
