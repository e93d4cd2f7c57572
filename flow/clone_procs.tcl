# ============================================================================
# clone_procs.tcl  Flop cloning procedures, placement and routed ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc clone_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clone_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Output pin of a cell with one signal input and one signal output (buffer,
# inverter, delay cell), or "" for any other master. Sinks are counted
# through these cells.
proc clone_pass_pin {master} {
  set name [$master getName]
  if {![info exists ::clone_pass($name)]} {
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT  { lappend inputs [$mterm getName] }
        OUTPUT { lappend outputs [$mterm getName] }
      }
    }
    set ::clone_pass($name) ""
    if {![$master isBlock] && [llength $inputs] == 1 && [llength $outputs] == 1} {
      set ::clone_pass($name) [lindex $outputs 0]
    }
  }
  return $::clone_pass($name)
}

proc clone_is_flop {inst} {
  regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

# Leaf input pins behind a net, through buffers and inverters, each as
# {iterm path pinned}: path is the list of passing cells from the net to the
# leaf's own net. A leaf is pinned to its flop when it is the scan input of
# the next flop of a chain, or when a dont_touch cell or net lies on its way.
# The D and SCD pins of clones are free, as a clone of their driver gives
# them the same value.
proc clone_leaves {net {path {}} {pinned 0}} {
  set leaves {}
  if {[$net isDoNotTouch]} {
    set pinned 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pass [clone_pass_pin [$inst getMaster]]
    if {$pass ne ""} {
      set next [[$inst findITerm $pass] getNet]
      if {$next ne "NULL"} {
        lappend leaves {*}[clone_leaves $next [concat $path [list $inst]] \
                             [expr {$pinned || [$inst isDoNotTouch]}]]
      }
      continue
    }
    set fixed [expr {$pinned || [$inst isDoNotTouch] ||
                     ([[$iterm getMTerm] getName] eq "SCD" && ![regexp {_clone[0-9]+$} [$inst getName]])}]
    lappend leaves [list $iterm $path $fixed]
  }
  return $leaves
}

# leaves of every output of a flop, each as {x y iterm output path pinned},
# at the pin on a macro and at the cell's centre elsewhere
proc clone_flop_leaves {flop} {
  set leaves {}
  foreach iterm [$flop getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set output [[$iterm getMTerm] getName]
    foreach leaf [clone_leaves [$iterm getNet]] {
      lassign $leaf sink path pinned
      lassign [clone_center [$sink getInst]] x y
      if {[[[$sink getInst] getMaster] isBlock]} {
        lassign [$sink getAvgXY] found pin_x pin_y
        if {$found} {
          set x $pin_x
          set y $pin_y
        }
      }
      lappend leaves [list $x $y $sink $output $path $pinned]
    }
  }
  return $leaves
}

# Cuts a list of {x y ...} into groups of at most size by halving along the
# longer side, with the cut at a multiple of size.
proc clone_partition {items size} {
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
  concat [clone_partition [lrange $sorted 0 [expr {$split - 1}]] $size] \
         [clone_partition [lrange $sorted $split end] $size]
}

proc clone_mean {items} {
  set count [llength $items]
  list [expr {[tcl::mathop::+ 0 {*}[lmap item $items {lindex $item 0}]] / double($count)}] \
       [expr {[tcl::mathop::+ 0 {*}[lmap item $items {lindex $item 1}]] / double($count)}]
}

proc clone_distance {x0 y0 x1 y1} {
  expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

# First k from 1 up for which <base>_clone<k> names neither a cell nor a net.
proc clone_free_index {block base} {
  set index 1
  while {[$block findInst "${base}_clone$index"] ne "NULL" || [$block findNet "${base}_clone$index"] ne "NULL"} {
    incr index
  }
  return $index
}

# ----------------------------------------------------------------------------
# Cloning of one flop
# ----------------------------------------------------------------------------

# Returns the number of clones made and a list of their SCE pins, which the
# caller puts on a scan_en tree of their own.
proc clone_flop {block flop size} {
  set leaves [clone_flop_leaves $flop]
  lassign [clone_center $flop] flop_x flop_y

  # The original keeps the group nearest to it and every pinned leaf. A
  # pinned leaf of another group changes places with the original group's
  # free leaf farthest from the flop, or joins it where none is left.
  set groups [clone_partition $leaves $size]
  set own 0
  set best ""
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [clone_mean [lindex $groups $index]] x y
    set distance [clone_distance $x $y $flop_x $flop_y]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set own $index
    }
  }
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $own} {
      continue
    }
    set group [lindex $groups $index]
    for {set position 0} {$position < [llength $group]} {incr position} {
      if {![lindex $group $position 5]} {
        continue
      }
      set home [lindex $groups $own]
      set far -1
      set far_distance -1
      for {set slot 0} {$slot < [llength $home]} {incr slot} {
        set leaf [lindex $home $slot]
        set distance [clone_distance [lindex $leaf 0] [lindex $leaf 1] $flop_x $flop_y]
        if {![lindex $leaf 5] && $distance > $far_distance} {
          set far $slot
          set far_distance $distance
        }
      }
      set moved [lindex $group $position]
      if {$far < 0} {
        set group [lreplace $group $position $position]
        incr position -1
        lappend home $moved
      } else {
        lset group $position [lindex $home $far]
        lset home $far $moved
      }
      lset groups $own $home
    }
    lset groups $index $group
  }

  # Clones of a clone are named after the flop of the chain.
  set root [$flop getName]
  if {[regexp {^(.*)_clone[0-9]+$} $root -> base] && [$block findInst $base] ne "NULL"} {
    set root $base
  }
  set master  [$flop getMaster]
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }

  set made 0
  set enables {}
  set cone {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $own} {
      continue
    }
    set group [lindex $groups $index]
    if {![llength $group]} {
      continue
    }
    set number [clone_free_index $block $root]
    set clone [odb::dbInst_create $block $master "${root}_clone$number"]
    lassign [clone_mean $group] x y
    if {[clone_d_slack $root] < $::clone_slack_margin} {
      set x [expr {($x + $flop_x) / 2}]
      set y [expr {($y + $flop_y) / 2}]
    }
    clone_place $clone $x $y
    incr made

    # same nets on every input; SCE joins the clones' own scan_en tree
    foreach iterm [$flop getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCE"} {
        lappend enables [$clone findITerm SCE]
      } elseif {[$iterm getNet] ne "NULL"} {
        [$clone findITerm $pin] connect [$iterm getNet]
      }
    }
    set nets [dict create]
    foreach output [lsort -unique [lmap leaf $group {lindex $leaf 3}]] {
      set name "${root}_clone$number"
      if {$outputs > 1} {
        append name "_$output"
      }
      set net [odb::dbNet_create $block $name]
      [$clone findITerm $output] connect $net
      dict set nets $output $net
    }

    # Each buffer or inverter on the way to a leaf of the group is copied
    # once for the group, so the clone's cone computes what the original's
    # did. Copies stand at the mean of the leaves that they feed.
    set copies [dict create]
    set places [dict create]
    foreach leaf $group {
      lassign $leaf leaf_x leaf_y sink output path
      set net [dict get $nets $output]
      set key $output
      set depth 0
      foreach cell $path {
        lappend cone [list [$cell getName] [incr depth]]
        append key " [$cell getName]"
        if {![dict exists $copies $key]} {
          set cell_master [$cell getMaster]
          set cell_name "[$cell getName]_clone$number"
          if {[$block findInst $cell_name] ne "NULL" || [$block findNet $cell_name] ne "NULL"} {
            error "clone: $cell_name exists already"
          }
          set copy [odb::dbInst_create $block $cell_master $cell_name]
          set copy_net [odb::dbNet_create $block $cell_name]
          foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $net
            }
          }
          [$copy findITerm [clone_pass_pin $cell_master]] connect $copy_net
          dict set copies $key [list $copy $copy_net]
        }
        lassign [dict get $copies $key] copy net
        dict lappend places $key [list $leaf_x $leaf_y]
      }
      $sink disconnect
      $sink connect $net
    }
    dict for {key points} $places {
      clone_place [lindex [dict get $copies $key] 0] {*}[clone_mean $points]
    }
    incr ::clone_copies [dict size $copies]
  }

  # Passing cells of the original left without loads go, from the leaves up.
  foreach entry [lsort -integer -decreasing -index 1 [lsort -unique $cone]] {
    clone_drop_idle $block [lindex $entry 0]
  }
  list $made $enables
}

proc clone_drop_idle {block name} {
  set cell [$block findInst $name]
  if {$cell eq "NULL"} {
    return
  }
  set net [[$cell findITerm [clone_pass_pin [$cell getMaster]]] getNet]
  if {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
  }
  odb::dbInst_destroy $cell
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr ::clone_dropped
}

# largest sink count of each flop's outputs, as {count flop}, largest first
# Setup slack at a flop's D pin on the placed wires, taken once per flop
# before any clone is made. A clone whose D path is short of margin stands
# halfway between its flop and its group, because at the group's centre
# the wire to D made the worst paths of the lanes (s07_numb, R11).
set ::clone_slack_margin 0.8
array unset ::clone_slack
proc clone_d_slack {name} {
  if {![info exists ::clone_slack($name)]} {
    set slack 1e9
    set pins [get_pins -quiet "[get_full_name [get_cells -quiet $name]]/D"]
    if {[llength $pins] == 1} {
      set value [get_property $pins slack_max]
      if {[string is double -strict $value]} {
        set slack $value
      }
    }
    set ::clone_slack($name) $slack
  }
  return $::clone_slack($name)
}

proc clone_sink_counts {block} {
  set counts {}
  foreach inst [$block getInsts] {
    if {![clone_is_flop $inst]} {
      continue
    }
    set largest 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set largest [expr {max($largest, [llength [clone_leaves [$iterm getNet]]])}]
      }
    }
    lappend counts [list $largest $inst]
  }
  lsort -integer -decreasing -index 0 $counts
}
