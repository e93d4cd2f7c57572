# ============================================================================
# eco1.tcl  Functional ECO 1 on the routed database of R30
# ============================================================================

# Run from the flow's make with RESULTS_DIR holding eco_start.odb (the
# routed database of release 1.0) and 5_route.sdc. ECO_CONES is the file of
# scripts/eco_cones.py, ECO_CHAINS the scan chain file of release 1.0.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb 5_route.sdc

foreach name {ECO_CONES ECO_CHAINS ECO_REPORT LAYOUT_ECO1_TCL} {
  if {![info exists ::env($name)] || ![file exists $::env($name)] && $name ne "ECO_REPORT"} {
    error "eco1: $name is not set or names no file"
  }
}
source $::env(LAYOUT_ECO1_TCL)
source $::env(ECO_CONES)

set block [ord::get_db_block]
set eco_rules $::env(RCX_RULES)

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Lock
# ----------------------------------------------------------------------------

# Every cell of release 1.0 stays where it is. Fill cells stay movable, so
# that the new cells can take their sites.
set locked 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match FILLER_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr locked
  }
}
puts "eco1: $locked cells locked"

eco_edits_begin

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_netlist.tcl]

# First places: each new cell at the mean of the placed cells that it
# connects to, in rounds, so that cells joined only to new cells follow.
set new_names [lmap inst $eco_new_insts {$inst getName}]
for {set round 0} {$round < 4} {incr round} {
  foreach name $new_names {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE" || [$neighbour isBlock]} {
          continue
        }
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach name $new_names {
  if {[[$block findInst $name] getPlacementStatus] eq "NONE"} {
    error "eco1: $name has no placed neighbour"
  }
}

# Clock leaves: a new register takes the nearest leaf of its clock that
# drives fewer than eight sinks, the fanout limit of the specification,
# in place of its sibling's.
proc eco_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

foreach name $new_names {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set sibling_net [$clock_pin getNet]
  set root [lindex [split [$sibling_net getName] _] end]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_$root" [$net getName]] || [eco_sinks $net] >= 8} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no leaf of $root with room for $name"
  }
  if {$best ne $sibling_net} {
    $clock_pin disconnect
    $clock_pin connect $best
    dict set eco_touched_nets [$best getName] 1
  }
  puts "eco1: $name on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# ----------------------------------------------------------------------------
# Place, route and repair
# ----------------------------------------------------------------------------

# The repair may change only what the ECO added or rewired.
set kept_insts 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_names [$inst getName]] < 0} {
    $inst setDoNotTouch 1
    incr kept_insts
  }
}
set kept_nets 0
foreach net [$block getNets] {
  if {![dict exists $eco_touched_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "eco1: $kept_insts cells and $kept_nets nets kept from the repair"

eco_edits_end

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# scan chains with the new registers after their sibling
set chains_in [open $::env(ECO_CHAINS)]
set chains_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
set inserted 0
set position_shift [dict create]
while {[gets $chains_in line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    puts $chains_out $line
    continue
  }
  lassign [split [string trim $line]] chain position name
  set shift [expr {[dict exists $position_shift $chain] ? [dict get $position_shift $chain] : 0}]
  puts $chains_out "$chain [expr {$position + $shift}] $name"
  if {[llength $eco_chain_insert] > 0 && $name eq $eco_chain_after} {
    foreach new $eco_chain_insert {
      incr shift
      puts $chains_out "$chain [expr {$position + $shift}] $new"
      incr inserted
    }
    dict set position_shift $chain $shift
  }
}
close $chains_in
close $chains_out
if {$inserted != [llength $eco_chain_insert]} {
  error "eco1: $inserted of [llength $eco_chain_insert] new registers written into the chain file"
}

# cells added and removed against release 1.0, and the nets rewired
set report [open $::env(ECO_REPORT) w]
set end_insts [dict create]
foreach inst [$block getInsts] {
  dict set end_insts [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $start_insts [$inst getName]]} {
    puts $report "added   [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}
dict for {name master} $start_insts {
  if {![dict exists $end_insts $name]} {
    puts $report "removed $name $master"
  }
}
foreach name [lsort [dict keys $eco_touched_nets]] {
  puts $report "net     $name"
}
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
