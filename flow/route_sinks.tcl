# ============================================================================
# route_sinks.tcl  Flops over the sink limit cloned on the routed database
# ============================================================================

# The routed repair rebuilds logic behind some lane flops, which can take
# them past the 24 sinks of requirement 11 after the placement's cloning
# (R35: three flops at 25 and 26). Each such flop gets one clone here,
# which takes the half of its leaves farther from it, and the layout tool
# places and routes the edit (LAYOUT_EDITS_TCL).
source [file join [file dirname [info script]] clone_procs.tcl]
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

# Input loads of a net
proc sinks_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Nearest net matching pattern with room for one more load, or ""
proc sinks_nearest_net {block pattern x y limit} {
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]] || [sinks_loads $net] >= $limit} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [clone_center [$driver getInst]] driver_x driver_y
    set distance [clone_distance $driver_x $driver_y $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Moves a pin to another net, past a dont_touch mark on either
proc sinks_move {iterm net} {
  set old [$iterm getNet]
  set old_kept [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  set new_kept [$net isDoNotTouch]
  if {$old_kept} { $old setDoNotTouch 0 }
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  if {$old_kept} { $old setDoNotTouch 1 }
  $net setDoNotTouch $new_kept
}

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

  # Each new flop's SCE, clock and reset take the nearest leaf of their
  # trees with room under the kit's fanout limit, and a tied input a tie
  # cell of its own where the tie net is full.
  foreach pin $enables {
    lassign [clone_center [$pin getInst]] x y
    set net [sinks_nearest_net $block scan_en_*L1_* $x $y $fanout_limit]
    if {$net eq ""} {
      error "route_sinks: no scan_en leaf with room for [[$pin getInst] getName]"
    }
    sinks_move $pin $net
  }
  set ties 0
  foreach inst $new_insts {
    if {![clone_is_flop $inst]} {
      continue
    }
    lassign [clone_center $inst] x y
    set clock_pin [$inst findITerm CLK]
    set root [lindex [split [[$clock_pin getNet] getName] _] end]
    if {[sinks_loads [$clock_pin getNet]] > $fanout_limit} {
      set net [sinks_nearest_net $block "clknet_leaf_*_$root" $x $y $fanout_limit]
      if {$net eq ""} {
        error "route_sinks: no leaf of $root with room for [$inst getName]"
      }
      sinks_move $clock_pin $net
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [sinks_loads $net] <= $fanout_limit} {
        continue
      }
      if {[regexp {^(.*_L1)_[0-9]+$} [$net getName] -> tree]} {
        set leaf [sinks_nearest_net $block "${tree}_*" $x $y $fanout_limit]
        if {$leaf eq ""} {
          error "route_sinks: no leaf of $tree with room for [$inst getName]"
        }
        sinks_move $iterm $leaf
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set tie [odb::dbInst_create $block [[$driver getInst] getMaster] "[$inst getName]_tie"]
      set tie_net [odb::dbNet_create $block "[$inst getName]_tie_net"]
      clone_place $tie $x $y
      [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
      sinks_move $iterm $tie_net
      lappend new_insts $tie
      incr ties
    }
  }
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
