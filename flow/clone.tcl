# ============================================================================
# clone.tcl  Flops over the sink limit cloned by location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Flops over clone_limit sinks are cloned into groups of group_size, under
# the limit of 24 (requirement 11): the repairs after this step rebuild
# logic, and in R17, with clones of 20 and flops up to 24 left as they
# were, they took 20 flop outputs to 25 to 32 sinks. Groups of 16 made
# 1,976 clones in R36 and took its utilization over 66%; the few flops that
# the routed repair still takes over the limit are cloned on the routed
# database (flow/route_sinks.tcl).
set sink_limit  24
set clone_limit 22
set group_size  18

# Clones of a broadcast flop feed far-flung loads, and the drain select's
# clones bound setup (R37), so those keep groups of 16.
set broadcast       64
set broadcast_group 16
set max_rounds 8

source [file join [file dirname [info script]] clone_procs.tcl]

# ----------------------------------------------------------------------------
# Cloning
# ----------------------------------------------------------------------------

# A clone's D pin adds a sink to the flop that drives D, and a clone's SCD
# one to the flop before it in the chain, so the counts are taken again
# after each round.
set ::clone_copies 0
set ::clone_dropped 0
set enables  {}
set cloned   [dict create]
set largest_before [lindex [clone_sink_counts $block] 0 0]
estimate_parasitics -placement
for {set round 1} {$round <= $max_rounds} {incr round} {
  set over {}
  foreach entry [clone_sink_counts $block] {
    lassign $entry count inst
    if {$count <= $clone_limit} {
      break
    }
    lappend over $entry
  }
  if {![llength $over]} {
    break
  }
  foreach entry $over {
    clone_d_slack [[lindex $entry 1] getName]
  }
  foreach entry $over {
    lassign $entry count flop
    set name [$flop getName]
    lassign [clone_flop $block $flop [expr {$count > $broadcast ? $broadcast_group : $group_size}]] made pins
    lappend enables {*}$pins
    if {[dict exists $cloned $name]} {
      lassign [dict get $cloned $name] first total
      dict set cloned $name [list $first [expr {$total + $made}]]
    } else {
      dict set cloned $name [list $count $made]
    }
  }
}

# ----------------------------------------------------------------------------
# scan_en tree of the clones
# ----------------------------------------------------------------------------

# A clone's SCE can't share its original's leaf net, as the tree's nets
# already carry the kit's fanout limit of 8 and are dont_touch. The clones'
# SCE pins get a tree of their own, built as the main one, whose root
# buffer hangs on the main tree's root net, the first below the port with
# more than one load, or on the net above it where that one is full.
set attach [[$block findBTerm scan_en] getNet]
set upper  ""
while {1} {
  set loads [lmap iterm [$attach getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  set pass [clone_pass_pin [$inst getMaster]]
  if {$pass eq "" || [[$inst findITerm $pass] getNet] eq "NULL"} {
    break
  }
  set upper $attach
  set attach [[$inst findITerm $pass] getNet]
}
if {[llength $loads] >= 8 && $upper ne ""} {
  set attach $upper
}

set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_parts {}
set nodes [lmap iterm $enables {concat [clone_center [$iterm getInst]] [list $iterm]}]
set level 0
while {[llength $nodes] > 1} {
  incr level
  set master [$db findMaster [lindex $tree_cells [expr {min($level, [llength $tree_cells]) - 1}]]]
  set parents {}
  set index 0
  foreach group [clone_partition $nodes 8] {
    lassign [clone_mean $group] x y
    set name "scan_en_clone_L${level}_$index"
    set buffer [odb::dbInst_create $block $master "${name}_buf"]
    clone_place $buffer $x $y
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    foreach node $group {
      [lindex $node 2] connect $net
    }
    lappend tree_parts $buffer $net
    lappend parents [list [expr {round($x)}] [expr {round($y)}] [$buffer findITerm A]]
    incr index
  }
  set nodes $parents
}

# A dont_touch net takes no new pin, so the mark is lifted for this one.
if {[llength $nodes]} {
  set kept [$attach isDoNotTouch]
  $attach setDoNotTouch 0
  [lindex $nodes 0 2] connect $attach
  $attach setDoNotTouch $kept
}
foreach part $tree_parts {
  $part setDoNotTouch 1
}

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set clones 0
puts [format "clone: %-60s %6s %6s" flop sinks clones]
foreach name [lsort [dict keys $cloned]] {
  lassign [dict get $cloned $name] count made
  puts [format "clone: %-60s %6d %6d" $name $count $made]
  incr clones $made
}
set after [clone_sink_counts $block]
set largest_after [lindex $after 0 0]
set still [lmap entry $after {expr {[lindex $entry 0] > $sink_limit ? $entry : [break]}}]
puts "clone: [dict size $cloned] flops cloned, $clones clones, $::clone_copies buffers and inverters copied,\
$::clone_dropped left idle and removed"
puts "clone: scan_en tree of the clones, [llength $enables] SCE pins, [expr {[llength $tree_parts] / 2}] buffers,\
$level levels, fed from [$attach getName]"
puts "clone: largest sink count $largest_before before, $largest_after after, limit $sink_limit"
foreach entry $still {
  puts "clone: [[lindex $entry 1] getName] still drives [lindex $entry 0] sinks"
}
if {[llength $still]} {
  error "clone: [llength $still] flops still drive more than $sink_limit sinks after $max_rounds rounds"
}
