# ============================================================================
# place.tcl  Placement regions and blockages of stx_top
# ============================================================================

# Runs right after floorplan.tcl in the same step and uses its plan and
# procedures.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan  $::floorplan_plan

lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
foreach key {foot halo channel cal_w cal_h stack_h queue_x queue_w queue_h queue_y pin_strip lanes} {
  set $key [dict get $plan $key]
}

# Regions are sized for their cells at STX_REGION_FILL, under the 70% limit,
# because the repairs and legalization add about a tenth to the cells that
# global placement leaves in a region. The blockage caps the multiplier band
# at its own density, and the band is sized so that the multipliers alone
# come to STX_MULT_FILL of that, for the same reason.
set target       $::env(STX_REGION_FILL)
set mult_density [expr {$::env(STX_MULT_DENSITY) / 100.0}]
set mult_fill    $::env(STX_MULT_FILL)

proc area_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

proc is_register {inst} {
  regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]}
}

# ----------------------------------------------------------------------------
# Members by name
# ----------------------------------------------------------------------------

# A channel's pipeline is its g_chan instance and its bits of the stage
# registers; its bank words are the 30-bit slices of the bank registers.
# The ingress copies of the configuration (ing_*) stand mid-strip.
proc channel_of {name} {
  if {[regexp {^u_ingress\.g_chan\[(\d+)\]\.} $name -> channel]} {
    return $channel
  }
  if {[regexp {^u_ingress\.s[12]_data\[(\d+)\]} $name -> bit]} {
    return [expr {$bit / 12}]
  }
  return {}
}

proc bank_channel_of {name} {
  if {[regexp {^u_ingress\.u_bank[01]\.g_word\[\d+\]\.word_q\[(\d+)\]} $name -> bit]} {
    return [expr {$bit / 30}]
  }
  return {}
}

# The drain carries every bank word to the constant-fraction unit, which
# selects one channel. Left in that unit's region, its multiplexers drew
# 3,840 bits across the north band, and 2,924 nets had to leave the strip
# over the queue stack (GRT-1285 in run R09). Each multiplexer cell is
# therefore placed with the banks that it selects from: one channel's cells
# in that channel's region, channels 0 and 1 or 6 and 7 under their stack,
# channels 2 to 5 in the region of the lowest, and only cells that join
# both sides of the die with the constant-fraction unit.
proc drain_group {mask} {
  if {($mask & ~0x03) == 0} {
    return banks_west
  }
  if {($mask & ~0xC0) == 0} {
    return banks_east
  }
  if {($mask & ~0x3C) == 0} {
    for {set channel 2} {!($mask & (1 << $channel))} {incr channel} {}
    return ingress_$channel
  }
  return {}
}

set drain_mask [dict create]
set todo {}
foreach inst [$block getInsts] {
  set bank [bank_channel_of [plain_name $inst]]
  if {$bank ne ""} {
    dict set drain_mask $inst [expr {1 << $bank}]
    lappend todo $inst
  }
}
while {[llength $todo]} {
  set inst [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  set mask [dict get $drain_mask $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      set load [$sink getInst]
      if {![$sink isInputSignal] || [is_sequential $load]} {
        continue
      }
      set before [expr {[dict exists $drain_mask $load] ? [dict get $drain_mask $load] : 0}]
      if {($before | $mask) != $before} {
        dict set drain_mask $load [expr {$before | $mask}]
        lappend todo $load
      }
    }
  }
}

array unset members
set drain_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  set bank [bank_channel_of $name]
  set pipeline [channel_of $name]
  set drain {}
  if {$bank eq "" && [dict exists $drain_mask $inst]} {
    set drain [drain_group [dict get $drain_mask $inst]]
  }
  if {$drain ne ""} {
    lappend members($drain) $inst
    incr drain_count
  } elseif {$bank ne ""} {
    if {$bank < 2} {
      lappend members(banks_west) $inst
    } elseif {$bank > 5} {
      lappend members(banks_east) $inst
    } else {
      lappend members(ingress_$bank) $inst
    }
  } elseif {$pipeline ne ""} {
    lappend members(ingress_$pipeline) $inst
  } elseif {[string match ing_* $name]} {
    lappend members(ingress_3) $inst
  } elseif {[regexp {^(u_cfd|cfd_|u_queue)} $name]} {
    lappend members(cfd_queue) $inst
  } elseif {[regexp {^gen_lane\[(\d+)\]\.} $name -> lane]} {
    lappend members(lane$lane) $inst
  } elseif {[regexp {^(u_regs|u_axi|u_core_reset|u_rst_sync_|u_ready_sync|u_axi_state_sync)} $name]} {
    lappend members(regs) $inst
  } elseif {[regexp {^(u_pairing|pair_)} $name]} {
    lappend members(pairing) $inst
  }
}

puts "place: $drain_count drain multiplexer cells placed with their banks"

# ----------------------------------------------------------------------------
# Members by connection
# ----------------------------------------------------------------------------

# capture registers and tie cells at the calibration SRAMs' pins
proc at_pins {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match *DOUT* $pin] && [is_register $inst] && [[$other getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[string match sg13g2_tie* $master]} {
        lappend found $inst
      }
    }
  }
  lsort -unique $found
}

proc drop_from {list_name insts} {
  upvar 1 $list_name list
  set drop [dict create]
  foreach inst $insts {
    dict set drop $inst 1
  }
  set kept {}
  foreach inst $list {
    if {![dict exists $drop $inst]} {
      lappend kept $inst
    }
  }
  set list $kept
}

lassign [dict get $plan cal] cal0 cal1 cal2 cal3
set members(cal_west) [lsort -unique [concat [at_pins $cal0] [at_pins $cal1]]]
set members(cal_east) [lsort -unique [concat [at_pins $cal2] [at_pins $cal3]]]
foreach group [array names members] {
  if {$group ni {cal_west cal_east}} {
    drop_from members($group) [concat $members(cal_west) $members(cal_east)]
  }
}

# Multipliers of a lane: the logic in front of its stage 4 and stage 6
# product registers, back to the next register.
proc fan_in {starts} {
  set seen [dict create]
  set todo $starts
  while {[llength $todo]} {
    set inst [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {![is_sequential $source] && ![dict exists $seen $source]} {
          dict set seen $source 1
          lappend todo $source
        }
      }
    }
  }
  dict keys $seen
}

array unset mult_area
for {set lane 0} {$lane < $lanes} {incr lane} {
  set products {}
  foreach inst $members(lane$lane) {
    if {[is_register $inst] && [regexp {\.s0[46]_[a-z_]+\[\d+\]} [plain_name $inst]]} {
      lappend products $inst
    }
  }
  set members(mult$lane) [fan_in $products]
  drop_from members(lane$lane) $members(mult$lane)
  set mult_area($lane) 0.0
  foreach inst $members(mult$lane) {
    set mult_area($lane) [expr {$mult_area($lane) + [area_of $inst]}]
  }
}

# ----------------------------------------------------------------------------
# Members by neighbours
# ----------------------------------------------------------------------------

# Cells of no region can only stand outside all regions, so the units' own
# glue joins the region of most of its neighbours on small nets, in two
# rounds that each vote on the regions of the round before. Buffers are
# left out: the placement step removes them all and the repairs buffer anew.
# A tie cell votes with the loads behind its buffer.
proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[is_buffer $neighbour] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lappend found {*}[neighbours $neighbour]
      } else {
        lappend found $neighbour
      }
    }
  }
  return $found
}

set group_of [dict create]
foreach group [array names members] {
  foreach inst $members($group) {
    dict set group_of $inst $group
  }
}

for {set round 0} {$round < 2} {incr round} {
  set joined [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $group_of $inst] || [[$inst getMaster] isBlock] || [is_buffer $inst]} {
      continue
    }
    set votes [dict create]
    foreach neighbour [neighbours $inst] {
      if {[dict exists $group_of $neighbour]} {
        set group [dict get $group_of $neighbour]
        if {![string match cal_* $group]} {
          dict incr votes $group
        }
      }
    }
    if {[dict size $votes]} {
      dict set joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  dict for {inst group} $joined {
    lappend members($group) $inst
    dict set group_of $inst $group
  }
  puts "place: round $round joined [dict size $joined] cells to regions"
}

set free_area 0.0
set free_count 0
foreach inst [$block getInsts] {
  if {![dict exists $group_of $inst] && ![[$inst getMaster] isBlock] && ![is_buffer $inst]} {
    set free_area [expr {$free_area + [area_of $inst]}]
    incr free_count
  }
}
puts [format "place: %d cells of %.0f um2 in no region, buffers aside" $free_count $free_area]

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

set west_edge  [expr {$core_x0 + $cal_w + $halo}]
set east_edge  [expr {$core_x1 - $cal_w - $halo}]
set queue_box  [[lindex [dict get $plan queue] 0] getBBox]
set queue_high [expr {[$queue_box yMax] / double($dbu)}]
set queue_top  [expr {$queue_high + $halo + $pin_strip}]
set stack_foot [expr {$core_y1 - $stack_h - $halo}]

# calibration channels, inside the halos of the facing pair
set channel_y0 [expr {$core_y1 - $cal_h - $channel + $halo}]
set channel_y1 [expr {$core_y1 - $cal_h - $halo}]
set boxes(cal_west) [list [list $core_x0 $channel_y0 [expr {$core_x0 + $cal_w}] $channel_y1]]
set boxes(cal_east) [list [list [expr {$core_x1 - $cal_w}] $channel_y0 $core_x1 $channel_y1]]

# Constant-fraction unit and queue control right beside the queue stack,
# each side as wide as their cells ask at the target density, and the
# queue's read registers in the strips at its two pin edges.
proc cells_area {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [area_of $inst]}]
  }
  return $sum
}

set queue_x1 [expr {$queue_x + $queue_w}]
set strip_low  [list $queue_x $foot $queue_x1 [expr {$queue_y - $halo}]]
set strip_high [list $queue_x [expr {$queue_high + $halo}] $queue_x1 $queue_top]
set side_w [expr {([cells_area $members(cfd_queue)] / $target - 2 * $queue_w * $pin_strip) \
  / (2 * ($queue_top - $foot))}]
set cfd_x0 [expr {round(($queue_x - $halo - $side_w) / 0.48) * 0.48}]
set cfd_x1 [expr {round(($queue_x1 + $halo + $side_w) / 0.48) * 0.48}]
set boxes(cfd_queue) [list \
  [list $cfd_x0 $foot [expr {$queue_x - $halo}] $queue_top] \
  [list [expr {$queue_x1 + $halo}] $foot $cfd_x1 $queue_top] \
  $strip_low $strip_high]

# banks of channels 0, 1 and 6, 7 under the stacks and out to the
# constant-fraction unit
set low_top [expr {min($queue_top, $stack_foot)}]
set boxes(banks_west) [list [list $core_x0 $foot $cfd_x0 $low_top]]
set boxes(banks_east) [list [list $cfd_x1 $foot $core_x1 $low_top]]
if {$queue_top < $stack_foot} {
  lappend boxes(banks_west) [list $core_x0 $queue_top $west_edge $stack_foot]
  lappend boxes(banks_east) [list $east_edge $queue_top $core_x1 $stack_foot]
} elseif {$cfd_x0 > $west_edge} {
  lappend boxes(banks_west) [list $west_edge $stack_foot $cfd_x0 $queue_top]
  lappend boxes(banks_east) [list $cfd_x1 $stack_foot $east_edge $queue_top]
}

# Channel pipelines side by side between the stacks above the queue stack,
# in channel order; channels 2 to 5 hold their banks too. The slots share
# the strip by cell area, so that all stand at one density, and none is
# narrower than slot_min, which holds the 12 data pins and their buffers.
set strip_w    [expr {$east_edge - $west_edge}]
set strip_area 0.0
for {set index 0} {$index < 8} {incr index} {
  set area($index) [cells_area [lindex [array get members ingress_$index] 1]]
  set strip_area [expr {$strip_area + $area($index)}]
}
set slot_min   40.0
set fixed_w    0.0
set share_area 0.0
for {set index 0} {$index < 8} {incr index} {
  if {$strip_w * $area($index) / $strip_area < $slot_min} {
    set fixed_w [expr {$fixed_w + $slot_min}]
  } else {
    set share_area [expr {$share_area + $area($index)}]
  }
}
set x $west_edge
for {set index 0} {$index < 8} {incr index} {
  set slot_w [expr {max($slot_min, ($strip_w - $fixed_w) * $area($index) / $share_area)}]
  set x_end [expr {$index == 7 ? $east_edge : round(($x + $slot_w) / 0.48) * 0.48}]
  set boxes(ingress_$index) [list [list $x $queue_top $x_end $core_y1]]
  set x $x_end
}

# South band columns. A lane's multipliers take a band across the middle
# of its column, with room for their wires kept by a partial blockage.
set partial {}
foreach {column range} [dict get $plan columns] {
  lassign $range x0 x1
  if {![regexp {^lane(\d+)$} $column -> lane]} {
    set boxes($column) [list [list $x0 $core_y0 $x1 $foot]]
    continue
  }
  set template_box [[lindex [dict get $plan template] $lane] getBBox]
  set low  [expr {[$template_box yMax] / double($dbu) + $halo}]
  set band [expr {$mult_area($lane) / ($mult_fill * $mult_density) / ($x1 - $x0)}]
  set band [expr {ceil($band / 3.78) * 3.78}]
  set mid  [expr {($low + $foot) / 2}]
  set band_y0 [expr {$core_y0 + round(($mid - $band / 2 - $core_y0) / 3.78) * 3.78}]
  set band_y1 [expr {$band_y0 + $band}]
  set boxes(lane$lane) [list [list $x0 $core_y0 $x1 $band_y0] [list $x0 $band_y1 $x1 $foot]]
  set boxes(mult$lane) [list [list $x0 $band_y0 $x1 $band_y1]]
  lappend partial [list $x0 $band_y0 $x1 $band_y1]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Cells of no region, buffers of ports among them, stand in the gaps: 10 um
# along the core's edges and 4 um between regions. The calibration channels
# keep their full width.
set edge_gap 10.0
set inner_gap 2.0
proc shrink {box core edge_gap inner_gap} {
  lassign $core core_x0 core_y0 core_x1 core_y1
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 + (abs($x0 - $core_x0) < 0.01 ? $edge_gap : $inner_gap)}]
  set y0 [expr {$y0 + (abs($y0 - $core_y0) < 0.01 ? $edge_gap : $inner_gap)}]
  set x1 [expr {$x1 - (abs($x1 - $core_x1) < 0.01 ? $edge_gap : $inner_gap)}]
  set y1 [expr {$y1 - (abs($y1 - $core_y1) < 0.01 ? $edge_gap : $inner_gap)}]
  list $x0 $y0 $x1 $y1
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Every region is closed to cells of other regions and of none. All but the
# calibration channels are removed after global placement (release.tcl), so
# that they guide, and the repairs and the clock tree can place buffers
# anywhere. Their boxes are kept in regions.txt for the floorplan check.
set record [open [file join $::env(RESULTS_DIR) regions.txt] w]
foreach group [lsort [array names boxes]] {
  set region [odb::dbRegion_create $block $group]
  $region setRegionType EXCLUSIVE
  set box_area 0.0
  foreach box $boxes($group) {
    if {![string match cal_* $group]} {
      set box [shrink $box [dict get $plan core] $edge_gap $inner_gap]
    }
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    puts $record [format "%s %.3f %.3f %.3f %.3f" $group $x0 $y0 $x1 $y1]
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set cluster [odb::dbGroup_create $region $group]
  set cell_area 0.0
  foreach inst [lindex [array get members $group] 1] {
    $cluster addInst $inst
    set cell_area [expr {$cell_area + [area_of $inst]}]
  }
  puts [format "place: region %-12s %6d cells %10.0f um2 in %10.0f um2 (%4.1f%%)" $group \
    [llength [lindex [array get members $group] 1]] $cell_area $box_area [expr {100 * $cell_area / $box_area}]]
}

# The legalizer takes a partial blockage as a full one, so the blockages
# act in global placement only and are removed with the regions.
foreach box $partial {
  create_blockage -region $box -max_density $::env(STX_MULT_DENSITY)
  puts $record [format "blockage %.3f %.3f %.3f %.3f %s" {*}$box $::env(STX_MULT_DENSITY)]
}
close $record
