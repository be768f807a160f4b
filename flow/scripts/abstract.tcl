# Abstract of a partition

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_FROM)
load_design $stage.odb $stage.sdc
if {$stage eq "3_place"} { estimate_parasitics -placement }

# Time the views from the clock pin itself. A driving cell on clk would be counted
# into every arc of the model (25 ps here), and the top has its own tree driver.
set_drive 0 [get_ports clk]
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view

# Drop the clock insertion arcs. Before the partition's own tree they time its
# bare clock net, thousands of sinks behind the port driver, as microseconds.
# The pin arcs are relative to an ideal internal clock and stay as written.
set channel [open $view]
set text [read $channel]
close $channel
set kept ""
set start 0
while {[regexp -indices -start $start {timing\s*\(\)\s*\{} $text group]} {
  set depth 0
  for {set end [lindex $group 1]} {$end < [string length $text]} {incr end} {
    switch -- [string index $text $end] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} break }
    }
  }
  append kept [string range $text $start [expr {[lindex $group 0] - 1}]]
  set body [string range $text [lindex $group 0] $end]
  if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $body]} { append kept $body }
  set start [expr {$end + 1}]
}
append kept [string range $text $start end]
set channel [open $view w]
puts -nonewline $channel $kept
close $channel
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
