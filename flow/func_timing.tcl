# ============================================================================
# func_timing.tcl  Setup and hold by path group in mode func
# ============================================================================

source [file join [file dirname [info script]] open_placed.tcl]

# by the timer's own path groups: one a clock, asynchronous and path delay
proc slack_by_group {delay corner} {
  set lines {}
  foreach group [lsort [sta::path_group_names]] {
    set worst {}
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst ne ""} {
      lappend lines [format "%-6s %-6s %-14s %10.3f %12.3f %8d" $delay $corner $group $worst $total $failing]
    }
  }
  return $lines
}

set report [open $::env(TIMING_REPORT) w]
puts $report "mode func, ideal clocks, wires estimated from the placement"
puts $report [format "%-6s %-6s %-14s %10s %12s %8s" check corner group wns_ns tns_ns failing]
foreach line [concat [slack_by_group max slow] [slack_by_group min slow] [slack_by_group min fast]] {
  puts $report $line
  puts $line
}
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance} \
  -digits 3 >> $::env(TIMING_REPORT)
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3 >> $::env(TIMING_REPORT)
