# ============================================================================
# scan_stitch.tcl  Scan chains and scan_en tree by location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count   16
set axi_chain     15
set tree_fanout   8
set sync_stage1   {u_rst_sync_*.stage1* u_core_reset.u_*_sync.stage1* u_axi.u_*_sync.stage1* u_ready_sync.stage1* u_axi_state_sync.stage1*}
set chain_file    [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS)
                         : "$::env(RESULTS_DIR)/scan_chains.txt"}]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind buffers, inverters and clock gates
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Cuts a list of {x y item} into groups of at most size, by halving along the
# longer side, so that every group but one is full.
proc scan_partition {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {($count + $size - 1) / $size}]
  set split  [expr {($groups / 2) * $size}]
  concat [scan_partition [lrange $sorted 0 [expr {$split - 1}]] $size] \
         [scan_partition [lrange $sorted $split end] $size]
}

# Orders the flops of one band as a serpentine of an even number of strips,
# east along the first and west along the last, so that the chain starts and
# ends at the west edge with the scan pins. The strip height is about
# sqrt(3 / density), which keeps such a path shortest.
proc scan_band_order {flops} {
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set x_min  [tcl::mathfunc::min {*}$xs]
  set y_min  [tcl::mathfunc::min {*}$ys]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]
  set pitch  [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
  set strips [expr {max(2, 2 * round($height / $pitch / 2.0))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set strip [expr {min($strips - 1, int(($y - $y_min) * $strips / double($height)))}]
    set along [expr {$strip % 2 ? $width - ($x - $x_min) : $x - $x_min}]
    lappend keyed [list [expr {$strip * 100000000 + $along}] $flop]
  }
  list $strips [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Scan flops and clock gates
# ----------------------------------------------------------------------------

set enables {}
set domains [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] eq "NULL"} {
    continue
  }
  lappend enables [$inst findITerm SCE]
  if {[$master findMTerm SCD] eq "NULL"} {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk axi_clk}} {
    error "scan: [$inst getName] is clocked from '$root', not clk or axi_clk"
  }
  lassign [scan_center $inst] x y
  dict lappend domains $root [list $x $y $inst]
}
set flop_count [expr {[llength [dict get $domains clk]] + [llength [dict get $domains axi_clk]]}]
puts "scan: $flop_count scan flops, [llength $enables] SCE pins"

# ----------------------------------------------------------------------------
# Old scan_en net
# ----------------------------------------------------------------------------

# The net from scan_en may already carry buffers and inverter pairs of an
# earlier repair. They are removed, and every pin that they fed must be an
# SCE pin reached without inversion, clock gates included.
set scan_en_net [[$block findBTerm scan_en] getNet]
set pending     [list [list $scan_en_net 0]]
set old_cells   {}
set old_nets    {}
set loads       {}
while {[llength $pending]} {
  lassign [lindex $pending end] net parity
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
      lappend old_cells $inst
      lappend old_nets [$output getNet]
      lappend pending [list [$output getNet] [expr {[string match *inv* $master] ? !$parity : $parity}]]
    } else {
      if {$parity} {
        error "scan: [$inst getName]/[[$iterm getMTerm] getName] sees scan_en inverted"
      }
      lappend loads $iterm
    }
  }
}
set reached [dict create]
foreach iterm $loads {
  dict set reached $iterm 1
}
set gates_checked 0
foreach iterm $enables {
  if {![dict exists $reached $iterm]} {
    error "scan: [[$iterm getInst] getName]/SCE is not driven from scan_en"
  }
  if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
    incr gates_checked
  }
}
puts "scan: $gates_checked clock gates take scan_en on SCE"
puts "scan: [llength $old_cells] cells of the old scan_en net removed"

foreach iterm $loads {
  $iterm disconnect
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

# Loads are clustered by place into groups of eight, each driven by a buffer
# at its centre, and the buffers are clustered in turn up to one root. The
# port drives the root through a buffer at the pin, as its wire to the
# centre of the die is too long for the port's own driver.
proc scan_tree_buffer {block master name x y} {
  set buffer [odb::dbInst_create $block $master "${name}_buf"]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm X] connect $net
  list $buffer $net
}

# A leaf is sized by its longest leg. The buf_2 leaves in the calibration
# channels gave SCE pins 2.59 ns of slew against the limit of 2.51 (R17),
# so long legs keep a buf_4, but most groups of eight flops lie within a
# few tens of um, where a buf_1 serves and 3,239 buf_4 leaves took 47,000
# um2 (R36).
set tree_cells {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set leaf_cells {{50 sg13g2_buf_1} {150 sg13g2_buf_2}}
set leaf_counts [dict create]
set level 0
set nodes [lmap iterm $loads {concat [scan_center [$iterm getInst]] [list $iterm]}]
set tree_levels {}
set tree_parts {}
set upper_parts {}
while {[llength $nodes] > 1} {
  incr level
  set master [$db findMaster [lindex $tree_cells [expr {min($level, [llength $tree_cells]) - 1}]]]
  set parents {}
  set index 0
  set longest 0
  foreach group [scan_partition $nodes $tree_fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double([llength $group]))}]
    set group_master $master
    if {$level == 1} {
      set leg [tcl::mathfunc::max {*}[lmap node $group {scan_distance $node [list $x $y]}]]
      foreach entry $leaf_cells {
        lassign $entry reach cell
        if {$leg <= $reach * $dbu} {
          set group_master [$db findMaster $cell]
          break
        }
      }
      dict incr leaf_counts [$group_master getName]
    }
    lassign [scan_tree_buffer $block $group_master "scan_en_L${level}_$index" $x $y] buffer net
    if {$level <= 2} {
      lappend tree_parts $buffer $net
    } else {
      lappend upper_parts $buffer $net
    }
    foreach node $group {
      [lindex $node 2] connect $net
      set longest [expr {max($longest, [scan_distance $node [list $x $y]])}]
    }
    lappend parents [list $x $y [$buffer findITerm A]]
    incr index
  }
  lappend tree_levels [list $level [$master getName] [llength $parents] $longest]
  set nodes $parents
}

set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set master [$db findMaster sg13g2_buf_8]
lassign [scan_tree_buffer $block $master scan_en_port $x $y] buffer net
lappend upper_parts $buffer $net
[lindex $nodes 0 2] connect $net
[$buffer findITerm A] connect $scan_en_net
lappend tree_levels [list port [$master getName] 1 [scan_distance [lindex $nodes 0] [list $x $y]]]

# The repairs rebuilt the tree into chains over 40 buffers deep, so its two
# lower levels are kept from them, sized for the Liberty limits here. The
# upper levels are left to the repair of slew and load: their legs run up
# to 2.1 mm, and in R17, kept as built, the buf_8 of level 4 gave level 3's
# inputs 2.81 ns of slew against 2.51.
foreach part $tree_parts {
  $part setDoNotTouch 1
}

puts "scan: scan_en tree, [llength $loads] loads, [expr {([llength $tree_parts] + [llength $upper_parts]) / 2}] buffers,\
[expr {[llength $upper_parts] / 2}] of them above level 2 left to the repairs"
puts [format "scan: %-6s %-14s %8s %16s" level cell buffers "longest_leg_um"]
foreach entry $tree_levels {
  lassign $entry level master count longest
  puts [format "scan: %-6s %-14s %8d %16.1f" $level $master $count [expr {$longest / double($dbu)}]]
}
dict for {cell count} $leaf_counts {
  puts "scan: level 1 leaves of $cell: $count"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The clk flops are cut by height into 15 bands of near-equal count, band k
# being chain k from the south; the axi_clk flops form chain 15 alone.
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set clk_chains [expr {$chain_count - 1}]
set total [llength $clk_flops]
set chains [dict create]
set strips [dict create]
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set size [expr {$total / $clk_chains + ($chain < $total % $clk_chains ? 1 : 0)}]
  lassign [scan_band_order [lrange $clk_flops $start [expr {$start + $size - 1}]]] strip_count order
  dict set chains $chain $order
  dict set strips $chain $strip_count
  incr start $size
}
lassign [scan_band_order [dict get $domains axi_clk]] strip_count order
dict set chains $axi_chain $order
dict set strips $axi_chain $strip_count

# A synchronizer's first stage must not drive a scan output, so one at the
# end of a chain trades places with the flop before it.
proc scan_is_stage1 {flop patterns} {
  set name [[lindex $flop 2] getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
dict for {chain order} $chains {
  set last [expr {[llength $order] - 1}]
  set swap $last
  while {$swap > 0 && [scan_is_stage1 [lindex $order $swap] $sync_stage1]} {
    incr swap -1
  }
  if {$swap != $last} {
    set moved [lindex $order $last]
    set order [lreplace $order $last $last [lindex $order $swap]]
    set order [lreplace $order $swap $swap $moved]
    dict set chains $chain $order
    puts "scan: chain $chain ends on [[lindex $order $last 2] getName], not on [[lindex $moved 2] getName]"
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster sg13g2_buf_2]
set report {}
set removed_ties 0
dict for {chain order} $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # scan_in into the first flop, through a buffer at the pin
  # Every switching port needs a buffer, and the hold repair's buffers at
  # these ports come only where a chain's first flop stands close to them
  # (R33 left scan_in[12] and scan_in[14] bare).
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set pin [[lindex [$scan_in getBPins] 0] getBBox]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_${chain}_buf"]
  $in_buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$in_buffer findITerm X] connect $previous
  set length_dbu 0
  set place {}
  set ys [lmap flop $order {lindex $flop 1}]
  set band [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  foreach flop $order {
    set inst [lindex $flop 2]
    set scd  [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$place ne ""} {
      incr length_dbu [scan_distance $place $flop]
    }
    set place $flop
  }

  # The RTL ties every scan_out low, and that tie cell gives way to a
  # buffer from the last Q.
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
      error "scan: scan_out\[$chain\] net holds [$inst getName], which is no tie cell"
    }
    odb::dbInst_destroy $inst
    incr removed_ties
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buf"]
  lassign $place x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net

  lappend report [list $chain [llength $order] $band [dict get $strips $chain] [expr {$length_dbu / double($dbu)}]]
}
puts "scan: $removed_ties tie cells taken off scan_out"

global_connect

# ----------------------------------------------------------------------------
# Chain file and report
# ----------------------------------------------------------------------------

file mkdir [file dirname $chain_file]
set stream [open $chain_file w]
puts $stream "# chain position instance"
dict for {chain order} $chains {
  set position 0
  foreach flop $order {
    puts $stream "$chain $position [[lindex $flop 2] getName]"
    incr position
  }
}
close $stream

puts [format "scan: %-6s %-8s %8s %10s %7s %10s" chain clock flops height_um strips wire_mm]
foreach entry $report {
  lassign $entry chain count band strip_count length
  puts [format "scan: %-6d %-8s %8d %10.1f %7d %10.1f" $chain [expr {$chain == $axi_chain ? "axi_clk" : "clk"}] \
    $count $band $strip_count [expr {$length / 1000.0}]]
}
puts "scan: chain order in $chain_file"
