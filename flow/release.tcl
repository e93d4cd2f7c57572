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
      } else {
        set y [expr {[$box yMax] + $halo + $offset * $row}]
      }
      set y [expr {$row0 + (($y - $row0) / $row) * $row}]
      set x [expr {$pin_x - [[$register getMaster] getWidth] / 2}]
      $register setLocation $x $y
      incr index
      incr placed
    }
  }
}
puts "release: $placed registers put at their SRAM pins"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chains are stitched by location here, once global placement has put
# the flops where they will stay and the regions are gone, so that the
# scan_en tree's buffers can stand among their loads.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] clone.tcl]
