# ============================================================================
# reset_tree.tcl  Buffer tree of the clk domain's reset
# ============================================================================

# The repairs strung the synchronized reset of clk out as chains of up to 25
# buffers across the die, and the recovery checks at the far ends missed by
# 1.26 ns on the global routes of R20. The net from the synchronizer's bypass
# multiplexer to its reset pins is rebuilt here as a tree by location, as
# the scan_en tree is, after cloning so that the clones' pins take part. Its
# two lower levels are kept from the repairs.
set block [ord::get_db_block]
set db    [ord::get_db]
set reset_source [[$block findInst u_rst_sync_clk.u_bypass] findITerm X]
set reset_net    [$reset_source getNet]

# loads behind the buffers of synthesis and placement
set leaves  {}
set buffers {}
set todo    [list $reset_net]
while {[llength $todo]} {
  set net  [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend buffers $inst
      lappend todo [$output getNet]
    } else {
      lappend leaves $iterm
    }
  }
}

foreach iterm $leaves {
  $iterm disconnect
}
foreach inst $buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# tree
proc reset_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

set tree_cells {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set nodes [lmap iterm $leaves {reset_center $iterm}]
set level 0
set kept_parts {}
while {[llength $nodes] > 1} {
  incr level
  set master [$db findMaster [lindex $tree_cells [expr {min($level, [llength $tree_cells]) - 1}]]]
  set parents {}
  set index 0
  foreach group [scan_partition $nodes 8] {
    set x [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double([llength $group]))}]
    set name "reset_clk_L${level}_$index"
    set buffer [odb::dbInst_create $block $master "${name}_buf"]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    foreach node $group {
      [lindex $node 2] connect $net
    }
    if {$level <= 2} {
      lappend kept_parts $buffer $net
    }
    lappend parents [list $x $y [$buffer findITerm A]]
    incr index
  }
  set nodes $parents
}
[lindex $nodes 0 2] connect $reset_net
foreach part $kept_parts {
  $part setDoNotTouch 1
}
global_connect
puts "reset tree: [llength $leaves] loads, [llength $buffers] buffers removed, $level levels"
