# ============================================================================
# stage_balance.tcl  Fit loop stages held within 1.5 ns of each other
# ============================================================================

# Requirement 10: the worst register-to-register path into every loop stage
# of the lanes lies within the limit of the worst stage. A register belongs
# to the stage of the prefix s01_ to s28_ on its own name or on an instance
# above it in the lane, as the dividers' state registers carry s09_ and s20_.
# The divider steps 9 to 18 and 20 to 27 share those state registers, so the
# flags s10_last to s18_last and s21_last to s27_last count with stages 9 and
# 20. The limit in ns can be given as STAGE_LIMIT. The report goes to
# STAGE_REPORT, and the exit status is 1 on any miss.
source [file join [file dirname [info script]] .. flow open_placed.tcl]

set limit [expr {[info exists ::env(STAGE_LIMIT)] ? $::env(STAGE_LIMIT) : 1.5}]

proc stage_group {stage} {
  if {$stage >= 9 && $stage <= 18} {
    return 9
  }
  if {$stage >= 20 && $stage <= 27} {
    return 20
  }
  return $stage
}

proc group_name {stage} {
  switch -- $stage {
    9       {return s09-s18}
    20      {return s20-s27}
    default {return [format s%02d $stage]}
  }
}

# stage registers by their data pins
set pins {}
foreach cell [get_cells -hierarchical *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {![regexp {^gen_lane\[\d+\]\.u_lane\.(?:[^.]*\.)*?s(\d\d)_} $name -> stage]} {
    continue
  }
  set stage [scan $stage %d]
  if {$stage < 1 || $stage > 28} {
    continue
  }
  set pin [get_pins -quiet [get_full_name $cell]/D]
  if {[llength $pin]} {
    lappend pins $pin
  }
}
if {![llength $pins]} {
  puts "stage_balance: no loop stage registers found"
  exit 1
}

# worst path into each register, from the clock pin of a register
array unset worst
array unset ends
foreach path [find_timing_paths -path_delay max -corner slow -from [all_registers -clock_pins] \
    -to $pins -group_path_count 1000000 -endpoint_path_count 1] {
  set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
  regexp {^gen_lane\[\d+\]\.u_lane\.(?:[^.]*\.)*?s(\d\d)_} $end -> stage
  set stage [stage_group [scan $stage %d]]
  set delay [sta::time_sta_ui [$path data_arrival_time]]
  if {![info exists worst($stage)] || $delay > $worst($stage)} {
    set worst($stage) $delay
    set ends($stage) $end
  }
}

set groups {1 2 3 4 5 6 7 8 9 19 20 28}
set longest 0.0
foreach stage $groups {
  if {[info exists worst($stage)]} {
    set longest [expr {max($longest, $worst($stage))}]
  }
}

set report [open $::env(STAGE_REPORT) w]
set misses 0
set lines [list [format "stage balance: limit %.3f ns under the worst stage (%.3f ns), slow corner, mode func" \
  $limit $longest] [format "%-8s %9s %9s  %-6s %s" stage delay_ns under_ns within endpoint]]
foreach stage $groups {
  if {![info exists worst($stage)]} {
    lappend lines [format "%-8s %9s %9s  %-6s %s" [group_name $stage] - - MISS "no register path found"]
    incr misses
    continue
  }
  set under [expr {$longest - $worst($stage)}]
  set within [expr {$under <= $limit}]
  if {!$within} {
    incr misses
  }
  lappend lines [format "%-8s %9.3f %9.3f  %-6s %s" [group_name $stage] $worst($stage) $under \
    [expr {$within ? "yes" : "MISS"}] $ends($stage)]
}
lappend lines "stage balance: $misses misses"
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
exit [expr {$misses ? 1 : 0}]
