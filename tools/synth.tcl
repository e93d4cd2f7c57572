# ============================================================================
# synth.tcl  Synthesis of stx_top for the flow
# ============================================================================

# Called as: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set threads   [expr {[info exists env(NUM_CORES)] ? $env(NUM_CORES) : 4}]

set kit      $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir $kit/sg13g2_stdcell
set sram_dir $kit/sg13g2_sram
set srams {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# cells first, since the first library sets the units
read_liberty $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}

read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}

# Scan flops are barred here and swapped in after the floorplan, so that no
# scan input carries functional logic. Delay cells are for hold repair.
set_dont_use {
  sg13g2_sdf*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dlygate*
  sg13g2_antennanp
  sg13g2_decap_*
  sg13g2_fill_*
  sg13g2_ebufn_*
  sg13g2_einvn_*
}

# Every flop has a reset pin, and those without a reset tie it high. The
# layout gives each tie load a tie cell of its own, so eight tied pins share
# one buffer behind the tie cell.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -group 8

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and stay even where constant or equal from
# reset, so the sign-off RTL check can pair every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units are built together and then grouped back into their modules, so the
# flat netlist names every cell after its unit for the placement regions.
set_keep_hierarchy -all -across

read_rtl -top stx_top {*}$rtl_files
link_design stx_top

# Instantiated clock gates stay, also those whose enable is constant. Each
# one is the cell u_cell of an stx_clock_gate.
set_dont_touch [get_cells -hierarchical u_cell]
set_dont_touch [get_cells -hierarchical u_bypass]

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# test_mode is held at 0 outside shift, but synthesis cuts a constant only at
# the pin it is set on, so the bypass arc of the reset multiplexers is cut
# here as the sign-off timer cuts it by case analysis.
set_disable_timing -from A1 -to X [get_cells -hierarchical u_bypass]

synthesize -effort high -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

file mkdir $out_dir
write_netlist -flat -paths $out_dir/stx_top.v
report_results           > $out_dir/results.rpt
report_cell_usage        > $out_dir/cells_by_module.rpt
report_cell_usage -flat  > $out_dir/cells.rpt
report_design_area       > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# A unit is the first instance on the path whose name starts with u_, so
# that gen_lane[k].u_lane counts as one; cells of stx_top itself count as
# (top). The flat netlist joins levels with dots.
proc unit_of {name} {
  set path {}
  foreach level [split $name ./] {
    lappend path $level
    if {[string match u_* $level]} {
      return [join $path .]
    }
  }
  return (top)
}

set kinds {cells flop gate macro logic cell_area area}
set units {}
foreach cell [get_cells *] {
  set unit [unit_of [get_full_name $cell]]
  set ref  [get_property $cell ref_name]
  set area [get_property [get_lib_cells -of_objects $cell] area]
  set kind logic
  if {[string match RM_* $ref]} {
    set kind macro
  } elseif {[string match sg13g2_df* $ref]} {
    set kind flop
  } elseif {[string match sg13g2_*gcp_* $ref]} {
    set kind gate
  }
  if {$unit ni $units} {
    lappend units $unit
    foreach key $kinds {
      set sum($unit,$key) 0
    }
  }
  incr sum($unit,cells)
  incr sum($unit,$kind)
  set sum($unit,area) [expr {$sum($unit,area) + $area}]
  if {$kind ne "macro"} {
    set sum($unit,cell_area) [expr {$sum($unit,cell_area) + $area}]
  }
}

set report [open $out_dir/units.rpt w]
puts $report [format "%-28s %8s %8s %6s %6s %14s %14s" unit cells flops gates macros cell_area_um2 area_um2]
foreach unit [lsort -dictionary $units] {
  puts $report [format "%-28s %8d %8d %6d %6d %14.1f %14.1f" $unit \
    $sum($unit,cells) $sum($unit,flop) $sum($unit,gate) $sum($unit,macro) \
    $sum($unit,cell_area) $sum($unit,area)]
}
close $report
