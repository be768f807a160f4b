# Placed timing report

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
puts "Placed timing: writing $report"

# Note the scan enable tree, which only the flow constraints time
set enable_paths [find_timing_paths -from [get_ports scan_en] -path_delay max]
if {[llength $enable_paths]} {
  set enable_slack [get_property [lindex $enable_paths 0] slack]
  puts [format "Placed timing: scan_en tree (flow constraints only): worst slack %.1f ps" $enable_slack]
}

# Time the functional mode as signed off, with scan_en held low
source $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc

# Summary at the slow corner
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set summary [format "placed setup at SS, func mode: WNS %.1f ps, TNS %.1f ps" [expr {min(0.0, $slack)}] $total]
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
