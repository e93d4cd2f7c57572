# ============================================================================
# channels.tcl  Keep the calibration channels clear
# ============================================================================

# Only capture registers and tie cells may stand between facing calibration
# SRAMs. On a legal placement, every other cell there is moved out past the
# channel's open end, the registers and ties are made firm, and a placement
# blockage covers the channel, so the legalizer and every later repair put
# their cells outside. Buffers that the repairs drove from the capture
# registers join their region and are taken out of it first. Runs after the
# first legalization.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(STX_HALO) * $dbu)}]
set core  [$block getCoreArea]

foreach region [$block getRegions] {
  if {![string match cal_* [$region getName]]} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set members [dict create]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if {[regexp {^sg13g2_(s?df|tie)} [[$inst getMaster] getName]]} {
        dict set members $inst 1
      } else {
        $group removeInst $inst
      }
    }
  }

  # the open end faces the core's middle
  set west [expr {[$box xMin] == [$core xMin]}]
  set exit_x [expr {$west ? [$box xMax] + $halo : [$box xMin] - $halo}]

  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $members $inst] || [$inst getPlacementStatus] ni {PLACED FIRM}} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $inst setLocation [expr {$west ? $exit_x : $exit_x - [[$inst getMaster] getWidth]}] $y
      incr moved
    }
  }

  dict for {inst flag} $members {
    $inst setPlacementStatus FIRM
  }
  set exists 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] == [$box xMin] && [$area yMin] == [$box yMin] && [$area xMax] == [$box xMax]} {
      set exists 1
    }
  }
  if {!$exists} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "channels: [$region getName] moved $moved cells out, [dict size $members] firm"
}
