# ============================================================================
# sinks_procs.tcl  Helpers for flop clones made after the clock tree
# ============================================================================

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

# A reset leaf whose driver stands more than this far away (um) is not
# taken, and a clock leaf that far gets a stronger driver: in run R43 clones
# that had taken far clock leaves saw clock slews of 245 ps at the typical
# corner, against 150.
set ::sinks_reach 100.0

proc sinks_far {net x y} {
  lassign [clone_center [[$net getFirstOutput] getInst]] net_x net_y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[clone_distance $net_x $net_y $x $y] > $::sinks_reach * $units}
}

# The driver of a clock leaf that takes a far clone becomes a buf_16, so
# that the longer wire keeps the clock's slew under its limit. New branches
# would load the levels above and move the other leaves' clocks.
proc sinks_strengthen {net} {
  set cell [[$net getFirstOutput] getInst]
  set master [[$cell getMaster] getName]
  if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master]} {
    $cell swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    puts "sinks: [$cell getName] from $master to sg13g2_buf_16 for a far clone on [$net getName]"
  }
}

# A new branch of the tree above net, down to a leaf at x, y: from the first
# net above with room under the fanout limit, one buffer a level, each a copy
# of the one that it stands beside, so that the new leaf has the depth and
# polarity of the others. The new cells join the list named by new_name.
proc sinks_branch {block net x y fanout_limit new_name} {
  upvar 1 $new_name new_list
  set masters {}
  while {[sinks_loads $net] >= $fanout_limit} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "sinks: no net with room above [$net getName]"
    }
    set cell [$driver getInst]
    set input ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL" || [clone_pass_pin [$cell getMaster]] eq ""} {
      error "sinks: [$cell getName] above [$net getName] is no buffer or inverter"
    }
    lappend masters [list [$cell getMaster] [$net getName]]
    set net [$input getNet]
  }
  foreach level [lreverse $masters] {
    lassign $level master name
    regsub {_[0-9]+$} $name "" prefix
    set index 0
    while {[$block findNet "${prefix}_e$index"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master "${prefix}_e${index}_buf"]
    set branch [odb::dbNet_create $block "${prefix}_e$index"]
    clone_place $buffer $x $y
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        sinks_move $iterm $net
      }
    }
    [$buffer findITerm [clone_pass_pin $master]] connect $branch
    $buffer setDoNotTouch 1
    $branch setDoNotTouch 1
    lappend new_list $buffer
    puts "sinks: branch ${prefix}_e$index below [$net getName] for a flop at $x $y"
    set net $branch
  }
  return $net
}

# Each new flop's SCE, clock and reset take the nearest leaf of their trees
# with room under the kit's fanout limit, and a tied input a tie cell of its
# own where the tie net is full. New tie cells join the list named by
# new_name; the count of them is returned.
proc sinks_attach {block enables new_name fanout_limit} {
  upvar 1 $new_name new_list
  foreach pin $enables {
    lassign [clone_center [$pin getInst]] x y
    set net [sinks_nearest_net $block scan_en_*L1_* $x $y $fanout_limit]
    if {$net eq ""} {
      error "sinks: no scan_en leaf with room for [[$pin getInst] getName]"
    }
    sinks_move $pin $net
  }
  set ties 0
  foreach inst $new_list {
    if {![clone_is_flop $inst]} {
      continue
    }
    lassign [clone_center $inst] x y
    set clock_pin [$inst findITerm CLK]
    set root [lindex [split [[$clock_pin getNet] getName] _] end]
    if {[sinks_loads [$clock_pin getNet]] > $fanout_limit} {
      set net [sinks_nearest_net $block "clknet_leaf_*_$root" $x $y $fanout_limit]
      if {$net eq ""} {
        error "sinks: no leaf of $root with room for [$inst getName]"
      }
      if {[sinks_far $net $x $y]} {
        sinks_strengthen $net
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
        if {$leaf ne "" && [sinks_far $leaf $x $y]} {
          set leaf ""
        }
        if {$leaf eq ""} {
          set leaf [sinks_branch $block $net $x $y $fanout_limit new_list]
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
      lappend new_list $tie
      incr ties
    }
  }
  return $ties
}
