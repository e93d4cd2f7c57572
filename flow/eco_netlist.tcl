# ============================================================================
# eco_netlist.tcl  Changed logic cones into the routed database
# ============================================================================

# Takes eco_cells, eco_registers and eco_endpoints (the file of
# scripts/eco_cones.py) and leaves eco_new_insts, eco_removed_insts,
# eco_touched_nets and eco_chain_insert for the stage that places and
# routes them.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The database keeps bus brackets escaped, as the layout's DEF shows them.
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst [eco_db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco_netlist: no instance $name in the database"
  }
  return $inst
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco_netlist: no cell $name"
  }
  return $master
}

set eco_touched_nets  [dict create]
set eco_new_insts     {}
set eco_removed_insts {}
set eco_new_nets      [dict create]
set eco_tie_count     0

proc eco_touch {net} {
  dict set ::eco_touched_nets [$net getName] 1
}

# ----------------------------------------------------------------------------
# Net references
# ----------------------------------------------------------------------------

# new:NAME   a net of the copied cones
# pin:I:P    the net on pin P of an instance that both netlists name alike
# in:PORT    an input port, behind its port buffer
# tie:hi|lo  a tie cell of its own
# same:I:P   the database's net on pin P of instance I
proc eco_net {reference} {
  set block [ord::get_db_block]
  set fields [split $reference :]
  set kind [lindex $fields 0]
  switch -- $kind {
    new {
      set name [lindex $fields 1]
      if {![dict exists $::eco_new_nets $name]} {
        if {[$block findNet $name] ne "NULL"} {
          error "eco_netlist: net $name exists already"
        }
        dict set ::eco_new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $::eco_new_nets $name]
    }
    pin - same {
      set pin  [lindex $fields end]
      set name [join [lrange $fields 1 end-1] :]
      set iterm [[eco_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco_netlist: no pin $pin on $name"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_[incr ::eco_tie_count]_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    in {
      set port [$block findBTerm [lindex $fields 1]]
      if {$port eq "NULL"} {
        error "eco_netlist: no port [lindex $fields 1]"
      }
      set net [$port getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm X] getNet]
        }
      }
      return $net
    }
    tie {
      set cell [expr {[lindex $fields 1] eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin  [expr {[lindex $fields 1] eq "hi" ? "L_HI" : "L_LO"}]
      set index [incr ::eco_tie_count]
      set tie [odb::dbInst_create $block [eco_master $cell] "eco1_tie_$index"]
      lappend ::eco_new_insts $tie
      set net [odb::dbNet_create $block "eco1_tie_net_$index"]
      [$tie findITerm $pin] connect $net
      return $net
    }
    default {
      error "eco_netlist: reference $reference"
    }
  }
}

# ----------------------------------------------------------------------------
# Copied cells
# ----------------------------------------------------------------------------

foreach entry $eco_cells {
  lassign $entry name cell source pins
  set inst [odb::dbInst_create $block [eco_master $cell] $name]
  lappend eco_new_insts $inst
  foreach {pin reference} $pins {
    set net [eco_net $reference]
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

# They take the scan twin of their cell, scan_en from the register whose
# clock and reset they share, and a place in that register's scan chain.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set eco_registers_new {}
set eco_chain_sibling ""
foreach entry $eco_registers {
  lassign $entry name cell pins
  if {![dict exists $scan_twin $cell]} {
    error "eco_netlist: no scan twin for $cell of $name"
  }
  set inst [odb::dbInst_create $block [eco_master [dict get $scan_twin $cell]] [eco_db_name $name]]
  lappend eco_new_insts $inst
  lappend eco_registers_new $inst
  foreach {pin reference} $pins {
    set net [eco_net $reference]
    [$inst findITerm $pin] connect $net
    eco_touch $net
    if {[string match same:* $reference]} {
      set sibling [join [lrange [split $reference :] 1 end-1] :]
      if {$eco_chain_sibling eq ""} {
        set eco_chain_sibling $sibling
      } elseif {$eco_chain_sibling ne $sibling} {
        error "eco_netlist: new registers follow $eco_chain_sibling and $sibling"
      }
    }
  }
  set enable [eco_net "same:$eco_chain_sibling:SCE"]
  [$inst findITerm SCE] connect $enable
  eco_touch $enable
}

# Scan chain: the new registers follow their sibling, in the order of the
# file, so that a synchronizer's first stage shifts into its second.
set eco_chain_insert {}
if {[llength $eco_registers_new] > 0} {
  set sibling [eco_inst $eco_chain_sibling]
  set link [[$sibling findITerm Q] getNet]
  set next ""
  foreach iterm [$link getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
      if {$next ne ""} {
        error "eco_netlist: $eco_chain_sibling feeds two scan inputs"
      }
      set next $iterm
    }
  }
  if {$next eq ""} {
    error "eco_netlist: $eco_chain_sibling ends its chain; choose another sibling"
  }
  $next disconnect
  set previous $link
  foreach inst $eco_registers_new {
    [$inst findITerm SCD] connect $previous
    eco_touch $previous
    set previous [[$inst findITerm Q] getNet]
    lappend eco_chain_insert [$inst getName]
  }
  $next connect $previous
  eco_touch $previous
  eco_touch $link
  set eco_chain_after [$sibling getName]
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set eco_old_nets {}
foreach entry $eco_endpoints {
  lassign $entry kind name pin reference
  if {$kind eq "register"} {
    set iterm [[eco_inst $name] findITerm $pin]
  } else {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "eco_netlist: no port $name"
    }
    set driver [[$port getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "eco_netlist: output $name has no port buffer"
    }
    set iterm [[$driver getInst] findITerm A]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend eco_old_nets [$old getName]
    $iterm disconnect
    eco_touch $old
  }
  set net [eco_net $reference]
  $iterm connect $net
  eco_touch $net
}

# ----------------------------------------------------------------------------
# Cells that drive nothing
# ----------------------------------------------------------------------------

# A net is dead when nothing but antenna diodes reads it. Its driver goes
# when all of its outputs are dead, and the nets it read are looked at next.
proc eco_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      return 0
    }
  }
  return 1
}

set pending $eco_old_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || ![eco_dead $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master]} {
      error "eco_netlist: [$inst getName] ($master) would go"
    }
    set all_dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![eco_dead [$iterm getNet]]} {
        set all_dead 0
      }
    }
    if {!$all_dead} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend eco_removed_insts [list [$inst getName] $master]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      dict set eco_touched_nets $input 1
      lappend pending $input
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend eco_removed_insts [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  dict unset eco_touched_nets [$net getName]
  odb::dbNet_destroy $net
}

puts "eco_netlist: [llength $eco_new_insts] cells added, [llength $eco_removed_insts] removed,\
  [dict size $eco_touched_nets] nets touched, [llength $eco_chain_insert] registers into the scan chain"
