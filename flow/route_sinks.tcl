# ============================================================================
# route_sinks.tcl  Flops over the sink limit cloned on the routed database
# ============================================================================

# The routed repair rebuilds logic behind some lane flops, which can take
# them past the 24 sinks of requirement 11 after the placement's cloning
# (R35: three flops at 25 and 26). Each such flop gets one clone here,
# which takes the half of its leaves farther from it, and the layout tool
# places and routes the edit (LAYOUT_EDITS_TCL).
source [file join [file dirname [info script]] clone_procs.tcl]
source [file join [file dirname [info script]] sinks_procs.tcl]
if {![info exists ::env(LAYOUT_EDITS_TCL)]} {
  error "route_sinks: no placement and routing of edits for this layout tool (LAYOUT_EDITS_TCL)"
}
source $::env(LAYOUT_EDITS_TCL)

set block [ord::get_db_block]
set db    [ord::get_db]
set sink_limit 24
set fanout_limit 8

set over {}
foreach entry [clone_sink_counts $block] {
  if {[lindex $entry 0] <= $sink_limit} {
    break
  }
  lappend over $entry
}
puts "route_sinks: [llength $over] flops over $sink_limit sinks"

if {[llength $over]} {
  set start_insts [dict create]
  foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
  }

  # Every cell of the routed layout stays where it is.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
  sinks_edits_begin

  set ::clone_copies 0
  set ::clone_dropped 0
  set enables {}
  foreach entry $over {
    lassign $entry count flop
    set name [$flop getName]

    # The clone joins its flop's input nets, tree leaves among them, first.
    set lifted {}
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend lifted $net
      }
    }
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    lassign [clone_flop $block $flop [expr {($count + 1) / 2}]] made pins
    foreach net $lifted {
      $net setDoNotTouch 1
    }

    # The clone stands beside its flop, where the D path was closed; the
    # copied buffers and inverters stand among the leaves.
    lassign [clone_center $flop] flop_x flop_y
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]] && [clone_is_flop $inst]} {
        clone_place $inst $flop_x $flop_y
      }
    }
    lappend enables {*}$pins
    puts "route_sinks: $name, $count sinks, $made clone"
  }

  set new_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
      lappend new_insts $inst
    }
  }

  set ties [sinks_attach $block $enables new_insts $fanout_limit]
  global_connect
  puts "route_sinks: [llength $new_insts] new cells, $::clone_copies buffers and inverters copied,\
$::clone_dropped left idle and removed, $ties tie cells"

  # The repairs may change only the new cells and their nets, so that
  # nothing else is rebuilt and no other flop gains sinks. What the edit
  # left over the fanout limit is buffered.
  set new_names [dict create]
  foreach inst $new_insts {
    dict set new_names [$inst getName] 1
  }
  set touched [dict create]
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  set marked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend marked $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend marked $net
    }
  }
  repair_design
  sinks_edits_end
  foreach object $marked {
    $object setDoNotTouch 0
  }

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  set after [clone_sink_counts $block]
  puts "route_sinks: largest sink count [lindex $after 0 0] after the clones, limit $sink_limit"
}
