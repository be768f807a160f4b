# Placement gate

# Report the placed timing first, so that a failing gate still leaves the report
source $::env(FLOW_SCRIPTS)/placed_report.tcl
set faults {}

# Check that every endpoint is timed. The check_setup report lists each kind of
# problem under a warning line, one name a line.
set log [file join $::env(REPORTS_DIR) 3_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $log
set channel [open $log]
set problems {}
set heading ""
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[string match Warning* $line]} {
    set heading $line
  } else {
    lappend problems "$heading [string trim $line]"
  }
}
close $channel
puts "Gate: check_setup, [llength $problems] problems (report $log)"
foreach problem [lrange $problems 0 9] { puts "Gate:   $problem" }
if {[llength $problems]} { lappend faults "check_setup reports [llength $problems] unconstrained endpoints or unclocked paths" }

# Outputs without an output delay, which check_setup does not count
set free_outputs {}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] ne "output"} continue
  set paths [find_timing_paths -to $port -path_delay max -unconstrained]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] eq "INF"} { lappend free_outputs [get_full_name $port] }
}
puts "Gate: [llength $free_outputs] outputs without an output delay"
foreach port [lrange $free_outputs 0 9] { puts "Gate:   $port" }
if {[llength $free_outputs]} { lappend faults "[llength $free_outputs] outputs without an output delay" }

# Read the level's SDC files again and count the object queries that match
# nothing. OpenSTA only warns on such a query, so each query command is wrapped
# for the length of this check.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set empty {}
foreach command $queries {
  rename $command gate_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [gate_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      upvar #0 empty empty
      lappend empty "COMMAND $args"
    }
    return $found
  }]
}
set sdc_files [list $::env(FLOW_SDC) {*}[glob $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).*.sdc]]
foreach sdc $sdc_files {
  set before [llength $empty]
  source $sdc
  puts "Gate: [file tail $sdc], [expr {[llength $empty] - $before}] queries match nothing"
}
foreach command $queries {
  rename $command ""
  rename gate_$command $command
}
foreach query $empty { puts "Gate:   matches nothing: $query" }
if {[llength $empty]} { lappend faults "[llength $empty] constraint queries match nothing" }

# Check that every placed cell and macro reaches both supply nets
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file [file join $::env(REPORTS_DIR) 3_power_$net.rpt]} message]} {
    lappend faults "$net does not reach every instance ($message)"
  } else {
    puts "Gate: $net reaches every instance"
  }
}

foreach fault $faults { puts "Gate: FAIL $fault" }
# Keep the placed database for diagnosis, as the flow does when global placement fails
if {[llength $faults]} {
  orfs_write_db $::env(RESULTS_DIR)/3_5_place_dp-failed.odb
  error "Gate: [llength $faults] placement checks failed"
}
puts "Gate: PASS"
