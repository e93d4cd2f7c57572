# ============================================================================
# release.tcl  Regions turn into guides after global placement
# ============================================================================

# The regions hold each unit in its place for global placement. They are
# removed here, with their cells left where they stand, so that the repairs,
# the legalizer and the clock tree can put buffers where they are needed.
# A region is closed to all other cells even when empty, so it can't stay.
# The partial blockages over the multipliers go too, as the legalizer would
# take them for full ones. Only the calibration channels keep their capture
# registers and tie cells.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  if {[string match cal_* $name]} {
    continue
  }
  set count 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr count
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "release: $name gives $count cells free"
}

foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ----------------------------------------------------------------------------
# Registers at the SRAM pins
# ----------------------------------------------------------------------------

# Every SRAM read goes straight into a register at the pins. Global
# placement spreads these along the channel, which leaves long wires that
# the repairs would buffer, so each is put at its pin, in the two rows just
# past the halo on the pin side, before legalization.
set dbu  [$block getDbUnitsPerMicron]
set row  [expr {round(3.78 * $dbu)}]
set halo [expr {round($::env(STX_HALO) * $dbu)}]
set row0 [[$block getCoreArea] yMin]
set placed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set index 0
  foreach iterm [$macro getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set south [expr {[$pin yMin] < ([$box yMin] + [$box yMax]) / 2}]
    foreach other [[$iterm getNet] getITerms] {
      set register [$other getInst]
      if {[[$other getMTerm] getName] ne "D" || ![regexp {^sg13g2_s?df} [[$register getMaster] getName]]} {
        continue
      }
      set offset [expr {$index % 2}]
      if {$south} {
        set y [expr {[$box yMin] - $halo - ($offset + 1) * $row}]
        set y [expr {$row0 + (($y - $row0) / $row) * $row}]
      } else {
        set y [expr {[$box yMax] + $halo + $offset * $row}]
        set y [expr {$row0 + (($y - $row0 + $row - 1) / $row) * $row}]
      }
      set x [expr {$pin_x - [[$register getMaster] getWidth] / 2}]
      $register setLocation $x $y
      incr index
      incr placed
    }
  }
}
puts "release: $placed registers put at their SRAM pins"

# ----------------------------------------------------------------------------
# Ties at the SRAM pins
# ----------------------------------------------------------------------------

# Synthesis drives the SRAMs' constant pins from a few tie cells through
# buffer trees that belong to no region, and 252 of those nets crossed the
# strip over the queue stack (R12). Each constant SRAM pin gets a tie of its
# own in the row past the halo on its pin side, and the buffers and ties
# left without loads are removed.
proc pass_input {inst} {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc constant_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_tiehi"} {
      return [expr {1 ^ $inverted}]
    }
    if {$master eq "sg13g2_tielo"} {
      return [expr {0 ^ $inverted}]
    }
    set input [pass_input $driver]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return {}
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [$input getNet]
  }
  return {}
}

# A tie in a calibration channel joins the channel's region, which stays
# closed to all other cells; the legalizer moved 141 of them out (R13).
proc join_kept_region {inst x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

set tie_master(0) [[ord::get_db] findMaster sg13g2_tielo]
set tie_master(1) [[ord::get_db] findMaster sg13g2_tiehi]
set tie_pin(0) L_LO
set tie_pin(1) L_HI
set tied 0
set ::sram_ties {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set value [constant_of $net]
    if {$value eq ""} {
      continue
    }
    # The cell and its net take different names: a netlist in which a wire
    # and an instance share one name can't be read by the sign-off's
    # synthesis (R17: "Failed to detect width for identifier sram_tie_96").
    set tie [odb::dbInst_create $block $tie_master($value) "sram_tie_$tied"]
    set tie_net [odb::dbNet_create $block "sram_tie_net_$tied"]
    $iterm disconnect
    $iterm connect $tie_net
    [$tie findITerm $tie_pin($value)] connect $tie_net
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    # Rows round away from the SRAM, as a row rounded towards it lies in
    # the halo, outside the calibration channel's region: in R21, 228 ties
    # of the two SRAMs whose pins face north ended on their far side, with
    # wires of up to 3 mm round them (1.05 ns of slew at the fast corner).
    if {[$pin yMin] < ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMin] - $halo - $row}]
      set y [expr {$row0 + (($y - $row0) / $row) * $row}]
    } else {
      set y [expr {[$box yMax] + $halo}]
      set y [expr {$row0 + (($y - $row0 + $row - 1) / $row) * $row}]
    }
    $tie setLocation [expr {$pin_x - [$tie_master($value) getWidth] / 2}] $y
    $tie setPlacementStatus PLACED
    join_kept_region $tie $pin_x $y
    lappend ::sram_ties "sram_tie_$tied"
    incr tied
  }
}

# The repairs would take these ties for loads of a shared constant: the
# routed repair of R17 put 39 new ties in their place, some on the far side
# of their SRAM, whose wires went round it (up to 1.40 ns of slew at the
# BIST pins against 0.60). Kept as placed, they keep their one short wire.
foreach name $::sram_ties {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets [string map {sram_tie_ sram_tie_net_} $name]]
}

set removed 0
set idle 1
while {$idle} {
  set idle 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf_|inv_|tiehi|tielo)} $master]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set loaded 1
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
        set loaded 1
      }
    }
    if {!$loaded} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set idle 1
    }
  }
}
global_connect
puts "release: $tied SRAM pins tied at the pin, $removed idle buffers and ties removed"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chains are stitched by location here, once global placement has put
# the flops where they will stay and the regions are gone, so that the
# scan_en tree's buffers can stand among their loads.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] clone.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
