# Placed timing report

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
puts "Placed timing: writing $report"

# Summary at the slow corner
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set summary [format "placed setup at SS: WNS %.1f ps, TNS %.1f ps" [expr {min(0.0, $slack)}] $total]
puts "Placed timing: $summary"
set channel [open $report w]
puts $channel $summary
close $channel

# Worst paths of every group, then the paths that the RTL owners asked for
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
foreach {name pattern} [env_var_or_empty PLACED_PATHS] {
  set pins [get_pins -quiet $pattern]
  puts "Placed timing: worst path to $name ($pattern, [llength $pins] pins)"
  set channel [open $report a]
  puts $channel "\n==== worst path to $name ($pattern, [llength $pins] pins)"
  close $channel
  if {![llength $pins]} continue
  report_checks -path_delay max -scenes slow -to $pins -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
}

# Placed cell share by threshold voltage
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "Placed timing: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
