# ============================================================================
# floorplan.tcl  Macro placement and band plan of stx_top
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set band    $::env(STX_NORTH_BAND)
set channel $::env(STX_CHANNEL)
set halo    $::env(STX_HALO)
set foot    [expr {$core_y1 - $band}]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# names as written, without the escapes of the flat netlist's brackets
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

# calibration k under u_ingress by its generate index, queue 0 holding the
# even samples and queue 1 the odd ones, template k in lane k
array unset cal
array unset queue
array unset template
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  switch -glob -- [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x64_* {
      if {[regexp {^u_ingress\..*\[(\d+)\]} $name -> index]} {
        set cal($index) $inst
      }
    }
    RM_IHPSG13_2P_256x32_* {
      if {[string match u_queue.*even* $name]} {
        set queue(0) $inst
      } elseif {[string match u_queue.*odd* $name]} {
        set queue(1) $inst
      }
    }
    RM_IHPSG13_1P_256x32_* {
      if {[regexp {^gen_lane\[(\d+)\]\.u_lane\.} $name -> index]} {
        set template($index) $inst
      }
    }
  }
}

set lanes [array size template]
if {[array size cal] != 4 || [array size queue] != 2 || $lanes < 1} {
  error "floorplan: found [array size cal] calibration, [array size queue] queue and $lanes template SRAMs"
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Calibration stacks
# ----------------------------------------------------------------------------

# Each corner holds a facing pair: the upper SRAM pins south, the lower one
# mirrored with pins north, and the capture registers in the channel.
lassign [size_of $cal(0)] cal_w cal_h
set stack_h [expr {2 * $cal_h + $channel}]
foreach {index x orient y} [list \
    0 $core_x0                     R0 [expr {$core_y1 - $cal_h}] \
    1 $core_x0                     MX [expr {$core_y1 - $stack_h}] \
    2 [expr {$core_x1 - $cal_w}]   R0 [expr {$core_y1 - $cal_h}] \
    3 [expr {$core_x1 - $cal_w}]   MX [expr {$core_y1 - $stack_h}]] {
  put_macro $cal($index) $x $y $orient
}

# ----------------------------------------------------------------------------
# Queue stack
# ----------------------------------------------------------------------------

# Back to back, pins outward: queue 1 faces the lanes and queue 0 the
# channel pipelines. Facing pairs with a channel between them closed that
# channel on Metal2 to Metal4, which the SRAMs block, and 1,542 nets had to
# leave it through its two 80 um ends (GRT-1285 in run R08). Each pin edge
# keeps a strip past its halo for the read registers and tie cells.
lassign [size_of $queue(0)] queue_w queue_h
set pin_strip $::env(STX_PIN_STRIP)
set queue_gap $::env(STX_QUEUE_GAP)
set queue_x [snap [expr {($core_x0 + $core_x1 - $queue_w) / 2}] 0.48]
set queue_y [snap [expr {$foot + $pin_strip + $halo}] 0.42]
put_macro $queue(1) $queue_x $queue_y R0
put_macro $queue(0) $queue_x [snap [expr {$queue_y + $queue_h + $queue_gap}] 0.42] MX

# ----------------------------------------------------------------------------
# South band columns
# ----------------------------------------------------------------------------

# Registers and AXI at the west end, lanes in order, pairing at the east
# end. Each column is as wide as its share of the band's cell area, so all
# are placed at about the same density; a lane is never narrower than its
# template and halos. The registers column counts a quarter more, for the
# buffers of the AXI ports and the roots of the reset and scan trees. The
# pairing column counted that too and ended at 48% after placement, while
# the lanes, which take most clones and repair buffers, ended at 71% (R13).
proc column_of {name} {
  if {[regexp {^gen_lane\[(\d+)\]\.} $name -> index]} {
    return lane$index
  }
  if {[regexp {^(u_regs|u_axi|u_core_reset|u_rst_sync_|u_ready_sync|u_axi_state_sync)} $name]} {
    return regs
  }
  if {[regexp {^(u_pairing|pair_)} $name]} {
    return pairing
  }
  return {}
}

lassign [size_of $template(0)] template_w template_h
set columns [list regs]
for {set index 0} {$index < $lanes} {incr index} {
  lappend columns lane$index
}
lappend columns pairing

array unset column_area
foreach column $columns {
  set column_area($column) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set column [column_of [plain_name $inst]]
  if {[info exists column_area($column)]} {
    set column_area($column) [expr {$column_area($column) + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}

set column_area(regs) [expr {1.25 * $column_area(regs)}]
set south_area 0.0
foreach column $columns {
  set south_area [expr {$south_area + $column_area($column)}]
}
set width [expr {$core_x1 - $core_x0}]
set x $core_x0
set plan_columns {}
foreach column $columns {
  set column_w [expr {$width * $column_area($column) / $south_area}]
  if {[string match lane* $column]} {
    set column_w [expr {max($column_w, $template_w + 2 * $halo)}]
  }
  set x_end [expr {$column eq "pairing" ? $core_x1 : [snap [expr {$x + $column_w}] 0.48]}]
  lappend plan_columns $column [list $x $x_end]
  set x $x_end
}

# ----------------------------------------------------------------------------
# Templates
# ----------------------------------------------------------------------------

# on the south edge, centred under their lane, mirrored so the pins face north
for {set index 0} {$index < $lanes} {incr index} {
  lassign [dict get $plan_columns lane$index] x0 x1
  put_macro $template($index) [snap [expr {($x0 + $x1 - $template_w) / 2}] 0.48] $core_y0 MX
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $halo -halo_width_y $halo

# shared with place.tcl, which runs next in this step
set ::floorplan_plan [dict create \
  core      [list $core_x0 $core_y0 $core_x1 $core_y1] \
  foot      $foot \
  halo      $halo \
  channel   $channel \
  cal_w     $cal_w \
  cal_h     $cal_h \
  stack_h   $stack_h \
  queue_x   $queue_x \
  queue_w   $queue_w \
  queue_h   $queue_h \
  queue_y   $queue_y \
  queue_gap $queue_gap \
  pin_strip $pin_strip \
  columns   $plan_columns \
  lanes     $lanes \
  cal       [lmap index {0 1 2 3} {set cal($index)}] \
  queue     [list $queue(0) $queue(1)] \
  template  [lmap index [lsort -integer [array names template]] {set template($index)}]]

foreach {column range} $plan_columns {
  puts [format "floorplan: column %-8s %8.2f to %8.2f um, %9.0f um2 of cells" \
    $column {*}$range $column_area($column)]
}
foreach inst [concat [dict get $::floorplan_plan cal] [dict get $::floorplan_plan queue] \
    [dict get $::floorplan_plan template]] {
  set box [$inst getBBox]
  puts [format "floorplan: %-44s %-3s %9.2f %9.2f" [plain_name $inst] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
