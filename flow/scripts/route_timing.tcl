# Stage timing at both corners

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TIMING_STAGE)
set database [dict get {cts 4_cts grt 5_1_grt final 6_final} $stage]
load_design $database.odb $database.sdc

# Load parasitics for the stage
if {$stage eq "cts"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

# Time the functional mode as signed off, with scan_en held low
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc

# Summarize setup at SS and hold at FF
proc corner_slack {corner side} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
  if {![llength $paths]} { return 0.0 }
  return [get_property [lindex $paths 0] slack]
}
proc corner_tns {corner side} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}
set report $::env(REPORTS_DIR)/${stage}_timing.rpt
set summary [format "%s: setup SS WNS %.1f ps TNS %.1f ps, hold FF WNS %.1f ps TNS %.1f ps" $stage \
  [corner_slack slow max] [corner_tns slow max] [corner_slack fast min] [corner_tns fast min]]
puts "route_timing: $summary"
set channel [open $report w]
puts $channel $summary
close $channel

# Summarize register clock arrivals at each corner
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict for {corner time} $corners { dict lappend arrivals $corner [sta::time_sta_ui $time] }
}
set channel [open $report a]
dict for {corner times} $arrivals {
  set line [format "%s: clk arrival at %s over %d registers: min %.1f ps, mean %.1f ps, max %.1f ps" $stage \
    $corner [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
  puts "route_timing: $line"
  puts $channel $line
}
close $channel

# Keep the worst paths and the clock skew
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "route_timing: report in $report"
