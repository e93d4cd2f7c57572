# ============================================================================
# groute_sinks.tcl  Flops over the clone limit cloned on the global routes
# ============================================================================

# The repairs of placement, tree and global routes rebuild logic behind the
# lane multiplier flops: in R40 they took eleven flops from at most 22 sinks
# after the placement's cloning to 25 to 33 at the global routes, and the
# routed sink ECO that then cloned them cost 0.28 ns of setup on the
# detailed routes. Such flops are cloned here, before detailed routing, down
# to the placement's clone limit, so that the routed repair has room for a
# few sinks more under the limit of 24.
source [file join [file dirname [info script]] clone_procs.tcl]
source [file join [file dirname [info script]] sinks_procs.tcl]

set block [ord::get_db_block]
set clone_limit  22
set fanout_limit 8
set max_rounds   4

set ::clone_copies  0
set ::clone_dropped 0
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
set largest_before [lindex [clone_sink_counts $block] 0 0]

# ----------------------------------------------------------------------------
# Cloning
# ----------------------------------------------------------------------------

# A clone's D and SCD pins add a sink to the flops that drive them, so the
# counts are taken again after each round.
set ties 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set over {}
  foreach entry [clone_sink_counts $block] {
    if {[lindex $entry 0] <= $clone_limit} {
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

  set round_start [dict create]
  foreach inst [$block getInsts] {
    dict set round_start [$inst getName] 1
  }
  set enables {}
  foreach entry $over {
    lassign $entry count flop

    # The clone joins its flop's input nets, tree leaves among them.
    set lifted {}
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend lifted $net
      }
    }
    lassign [clone_flop $block $flop [expr {($count + 1) / 2}]] made pins
    foreach net $lifted {
      $net setDoNotTouch 1
    }
    lappend enables {*}$pins
    puts "groute_sinks: [$flop getName], $count sinks, $made clone"
  }

  set round_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $round_start [$inst getName]]} {
      lappend round_insts $inst
    }
  }
  incr ties [sinks_attach $block $enables round_insts $fanout_limit]
}

set new_insts 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    incr new_insts
  }
}
global_connect
puts "groute_sinks: $new_insts new cells, $::clone_copies buffers and inverters copied,\
$::clone_dropped left idle and removed, $ties tie cells"

# The new cells are legalized and their nets routed globally. The clones'
# paths are then repaired for setup without rebuilding logic, which would
# add sinks again: in R41 they held 30 of the 60 worst ends, down to -0.55
# ns, where the repair before the clones had left -0.26 ns.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_sinks.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_gate_cloning -skip_remap -setup_margin 0.05 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_sinks_setup.rpt

set after [clone_sink_counts $block]
puts "groute_sinks: largest sink count $largest_before before, [lindex $after 0 0] after, clone limit $clone_limit"
if {[lindex $after 0 0] > $clone_limit} {
  puts "groute_sinks: [[lindex $after 0 1] getName] still over the clone limit after $max_rounds rounds"
}
