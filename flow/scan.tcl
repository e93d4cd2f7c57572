# ============================================================================
# scan.tcl  Swap every flop for its scan twin
# ============================================================================

# Synthesis maps to plain flops only. Each is replaced here by the kit's scan
# flop with the same pins, scan_en on SCE and its own Q on SCD, which the
# chain stitching after global placement connects anew. This runs in the
# floorplan, before the power grid, so the grid, the regions and every later
# step see the scan flops.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
set missing {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    if {[regexp {^sg13g2_(df|dl)} $master_name]} {
      lappend missing "[$inst getName] ($master_name)"
    }
    continue
  }

  # connections of the old cell
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  # new cell under the same name
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable

  if {![dict exists $nets Q]} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    [$twin findITerm Q] connect $q_net
    dict set nets Q $q_net
  }
  [$twin findITerm SCD] connect [dict get $nets Q]

  dict incr swapped $master_name
}

dict for {master count} $swapped {
  puts "scan: $count $master -> [dict get $scan_twin $master]"
}
if {[llength $missing]} {
  error "scan: [llength $missing] flops or latches without a scan twin, such as [lindex $missing 0]"
}
